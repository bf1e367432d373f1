712ee6526c0a92a8d11979d3dcb40bd9a3829a989aa203cd3a7cc3057430d085  build/pnr/7_eco.def
