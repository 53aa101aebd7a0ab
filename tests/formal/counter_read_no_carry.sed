# expect: DONE (FAIL
# a read that leaves out the carry still waiting for the high bits
s/^  assign value = {high_next, low};$/  assign value = {high, low};/
