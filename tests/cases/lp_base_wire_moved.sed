# one M7 segment of a signal net of the released 1.2 layout moved to the next track to the east,
# with every instance in place
# expect: digest: MISMATCH
s/^\(      NEW M7 ( \)116368 10192\( ) ( \* 10896 )\)$/\1116432 10192\2/
