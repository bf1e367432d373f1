# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set tech_lef     $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef     $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set site_name    unithd

# CORNERS
# The SRAM has a typical view only, so every corner uses a run-time copy of it.
# The stages time at the slow and fast corners. A stage that sets
# with_typical_corner before it sources setup.tcl also loads the typical one,
# at which sign-off judges the clock pins' slew.
set corners {
  slow sky130_fd_sc_hd__ss_100C_1v60.lib
  fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set typical_corner {typical sky130_fd_sc_hd__tt_025C_1v80.lib}

# EXTRACTION
# The kit's rules for maximum wire RC, the ones that sign-off reads at the slow
# corner. The platform's own rules read long nets faster than sign-off does.
set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# MACROS
set bank_master sky130_sram_1kbyte_1rw1r_32x256_8
set bank_lef    $::env(RESULTS_DIR)/macros/$bank_master.lef

# CELLS
set tap_master    sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master    sky130_fd_sc_hd__conb_1
set fill_masters {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
}

# ROUTING LAYERS
set signal_layers met1-met4
set clock_layers  met3-met4

# SUPPLY NETS
set power_net  VDD
set ground_net VSS
