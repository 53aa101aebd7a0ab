# expect: pins on their layer
/^    - desc_key\[0\] /,/;/s/LAYER M4/LAYER M5/
