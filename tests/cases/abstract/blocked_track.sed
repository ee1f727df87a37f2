/^    LAYER M7 DESIGNRULEWIDTH /a\
      RECT 100.352 50.000 100.384 60.000 ;
/^  PIN key_valid$/,/^  END key_valid$/s/LAYER M4 ;/LAYER M5 ;/
