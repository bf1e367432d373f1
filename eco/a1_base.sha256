9ab6b7a6731b0f88fd761e50ac422078d29794acae6600221654cb2830935572  build/pnr/7_eco.def
