# expect: table 1 row 43 of group 5: counts 1 2 3 after its row aged, not 1 1 2
# the row-age compare of row 43 in table 1 reads bit 1 of the row inverted, so a visit to row 41 sets the age of row 43 and a visit to row 43 leaves it
s/^          end else if (s3_visit && s3_row\[table_index\] == ROW_BITS'(group \* GROUP_ROWS + member)) begin$/          end else if (s3_visit \&\& (s3_row[table_index] ^ ROW_BITS'((table_index == 1 \&\& group == 5 \&\& member == 3) ? 2 : 0)) == ROW_BITS'(group * GROUP_ROWS + member)) begin/
