# The ~mode[1] net of the first-N AND3 runs on M6 for a jog, which the frozen layers hold, so it is not
# routed again. Its B pin and the via down to it are taken off, and the M2 wire above the pin stays.
_00301_ pin _41175_ B
_00301_ wire NEW M1 ( 118449 50841 ) VIA12
