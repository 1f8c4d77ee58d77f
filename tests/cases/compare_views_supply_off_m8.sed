/^  PIN VDD$/,/^  END VDD$/{
  /LAYER M8 ;/,/^    END$/{
    /LAYER M8 ;/d
    /RECT/d
  }
}
