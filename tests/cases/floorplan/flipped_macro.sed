/^ *- g_chan\\\[0\\\]\.u_channel\.u_ram0\.u_macro /s/) FN ;/) N ;/
/^ *- key_valid + NET key_valid/,/;/s/+ LAYER M4 /+ LAYER M5 /
