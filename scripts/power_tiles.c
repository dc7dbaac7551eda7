/* ----------------------------------------------------------------------------
 * power_tiles.c  Transition and high counts of sampled nets
 * ---------------------------------------------------------------------------- */

#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "svdpi.h"

/* Verilator compiles this file as C++, and the bench calls it by C names. */
#ifdef __cplusplus
#define EXPORTED extern "C"
#else
#define EXPORTED
#endif

/* One netlist instance, its nets sampled 64 to a word */
typedef struct {
    svScope scope;
    int words;
    int seen;
    uint64_t samples;
    uint64_t *last;
    uint32_t *toggles;
    uint32_t *highs;
} Sampled;

static Sampled sampled[64];
static int count;
static int counting;

EXPORTED void power_tiles_window(int on) { counting = on; }

static Sampled *find(svScope scope, int index) {
    Sampled *item = NULL;
    for (int k = 0; k < count; k++)
        if (sampled[k].scope == scope) item = &sampled[k];
    if (!item) {
        if (count == 64) { fprintf(stderr, "power_tiles: over 64 scopes\n"); exit(1); }
        item = &sampled[count++];
        memset(item, 0, sizeof(*item));
        item->scope = scope;
    }
    if (index >= item->words) {
        int words = index + 1024;
        item->last = (uint64_t *)realloc(item->last, words * sizeof(uint64_t));
        item->toggles = (uint32_t *)realloc(item->toggles, words * 64 * sizeof(uint32_t));
        item->highs = (uint32_t *)realloc(item->highs, words * 64 * sizeof(uint32_t));
        memset(item->last + item->words, 0, (words - item->words) * sizeof(uint64_t));
        memset(item->toggles + 64 * item->words, 0, 64 * (words - item->words) * sizeof(uint32_t));
        memset(item->highs + 64 * item->words, 0, 64 * (words - item->words) * sizeof(uint32_t));
        item->words = words;
    }
    return item;
}

/* Word 0 comes first in every round of samples, so it counts the rounds. */
EXPORTED void power_tiles_sample(int index, unsigned long long value) {
    Sampled *item = find(svGetScope(), index);
    if (index == 0) {
        item->seen += item->seen < 2;
        if (counting) item->samples++;
    }
    if (counting) {
        uint64_t changed = item->seen > 1 ? value ^ item->last[index] : 0;
        for (; changed; changed &= changed - 1) item->toggles[64 * index + __builtin_ctzll(changed)]++;
        for (unsigned long long high = value; high; high &= high - 1) item->highs[64 * index + __builtin_ctzll(high)]++;
    }
    item->last[index] = value;
}

EXPORTED void power_tiles_write(const char *file, double sample_ns) {
    FILE *out = fopen(file, "w");
    if (!out) { fprintf(stderr, "power_tiles: cannot write %s\n", file); return; }
    for (int k = 0; k < count; k++) {
        Sampled *item = &sampled[k];
        fprintf(out, "SCOPE %s %llu %.6f %d\n", svGetNameFromScope(item->scope),
                (unsigned long long)item->samples, sample_ns, item->words);
        for (int bit = 0; bit < 64 * item->words; bit++) fprintf(out, "%u %u\n", item->toggles[bit], item->highs[bit]);
    }
    fclose(out);
}
