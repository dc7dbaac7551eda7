s/g_column\[index+1\]\.ages\[age\]\[APRON-1:0\]/g_column[index].ages[age][APRON-1:0]/
