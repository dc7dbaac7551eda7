# Bit 0 of the age-2 next read of column 6 (beat 5) inverted, in tile 4 alone
/^  localparam int BEAT_BITS = \$clog2(LINE_BEATS);$/a\
  logic mutant_tile;\
  initial mutant_tile = $sformatf("%m") == "hmt_tb.dut.u_tile4.u_line_buffer";
s/(g_column\[index+1\]\.ages\[age\]\[APRON-1:0\] ^ {APRON{INVERTED}})/(g_column[index+1].ages[age][APRON-1:0] ^ {APRON{INVERTED}} ^ APRON'(mutant_tile \&\& index == 5 \&\& age == 2))/
