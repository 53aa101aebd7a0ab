# expect: macro keep-out of 1.0 um
/- g_table\\\[1\\\]\.g_way\\\[1\\\]\.u_sram\.u_macro /s/ + HALO [0-9 ]*//
