# expect: mirrored pairs with pins facing their channel
/- g_table\\\[0\\\]\.g_way\\\[0\\\]\.u_sram\.u_macro /s/) FN + HALO/) N + HALO/
