31c3d9208c4e73687484174110f4c4bf690e7704e4e105b322e06b78a01abdaa  build/pnr/7_eco.def
