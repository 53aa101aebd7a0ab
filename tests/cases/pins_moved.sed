# expect: compare_pins: FAIL pin desc_key[0]: 1 shapes differ
# desc_key[0] one track north of its released position
/^  PIN desc_key\[0\]$/,/^  END desc_key\[0\]$/s/RECT  0 1.2 0.084 1.224 ;/RECT  0 1.248 0.084 1.272 ;/
