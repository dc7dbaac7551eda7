s/end else if (drop_now \&\& !table_full) begin/end else if (drop_now \&\& table_full) begin/
