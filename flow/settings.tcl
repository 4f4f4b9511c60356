# KIT
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32}
set vt_flavours {RVT LVT SLVT}
set corner_tags {slow SS fast FF}

# SPEED GRADE
# One RTL and one set of stage scripts build two grades of the block in the same footprint and
# pins: base, the 1.0 GHz grade, and fast, the 1.1 GHz grade. make names the grade in ZCMP_GRADE
# (GRADE=fast builds into build/fast), and the grade's settings that differ from the base's are
# set at the end of this file. The core clock period in ps reaches the SDC as ZCMP_CLK_PERIOD;
# the Makefile reads the table below for the tools that read the SDC without this file.
set grade_period(base) 1000
set grade_period(fast) 909
set grade_period(zcmp32) 1000
# The 32-lane derivative zcmp32 is built by the same scripts in an outline of its own, with the
# settings that differ from the 1.0 GHz grade's at the end of this file.
set grade_lanes(base) 16
set grade_lanes(fast) 16
set grade_lanes(zcmp32) 32
if {![info exists ::env(ZCMP_GRADE)] || ![info exists grade_period($::env(ZCMP_GRADE))]} {
  error "settings.tcl: ZCMP_GRADE must name a grade: [lsort [array names grade_period]]"
}
set grade $::env(ZCMP_GRADE)
if {[info exists ::env(ZCMP_CLK_PERIOD)] && $::env(ZCMP_CLK_PERIOD) != $grade_period($grade)} {
  error "settings.tcl: ZCMP_CLK_PERIOD is $::env(ZCMP_CLK_PERIOD) ps, but grade $grade runs at $grade_period($grade) ps"
}
set ::env(ZCMP_CLK_PERIOD) $grade_period($grade)
set clk_period $grade_period($grade)
if {[info exists ::env(ZCMP_LANES)] && $::env(ZCMP_LANES) != $grade_lanes($grade)} {
  error "settings.tcl: ZCMP_LANES is $::env(ZCMP_LANES), but $grade has $grade_lanes($grade) lanes"
}
set lanes $grade_lanes($grade)

# CONSTRAINTS
set func_sdc constraints/zcmp_func.sdc

# FLOORPLAN
set site_name asap7sc7p5t
# Fixed at RTL freeze from the routed area of run signoff-5 (11,008 um2 of cells, taps and macros)
# for 54% over the core less the keep-out.
set core_rows 437                     ;# 117.99 um
set core_sites 3290                   ;# 177.66 um
set core_margin 2.16                  ;# core to die on every side
set keepout_share 0.2                 ;# side of the north-east keep-out over the die height
set macro_halo 2.0
set min_channel 14.0                  ;# narrower gaps between macros or to the core edge are blocked
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Macros by master and instance path, with their orientation and the edge that their pins face.
set macro_plan {
  staging       fakeregfile_128x64 {u_front*staging*}      3 MY east
  node_stack    fakeregfile_128x64 {u_front*node*}         1 MY east
  leaf_records  fakeregfile_128x64 {u_evaluator*leaf*}     1 R0 west
  output_buffer fakeram7_64x256    {u_back*output*}        1 R0 west
  metadata      fakeram7_256x32    {u_back*meta*}          1 R0 west
}
set lane_band {50.0 97.0}             ;# x from the core's west edge

# PINS
set pin_layer_horizontal M6
set pin_layer_vertical M5
set pin_sides {
  west  {s_axis_tile_*}
  east  {m_axis_data_* m_axis_meta_*}
  south {s_axil_*}
  north {clk rst_n scan_* test_mode}
}

# ROUTING LAYERS
set signal_layers {M1 M7}
set supply_layers {M8 M9}

# POWER GRID
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}   ;# width, spacing, pitch, offset
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.544 10.8 4.0}   ;# joins the horizontal M6 and M8 straps
set m8_strap {2.0 1.0 6.0 2.0}   ;# widest M8 and M9 that the kit allows, at its wide-metal spacing
set m9_strap {2.0 1.0 6.0 2.0}
set cut_pitch_m6_m7 {0.08 0.08}
set cut_pitch_m8_m9 {0.114 0.114}

# SCAN
set scan_chains 8
set scan_clocks {clk s_axil_aclk}
set scan_unscanned {u_core_reset.* u_axil_reset.*}
set scan_enable_port scan_en

# SPARE CELLS
# One cluster holds the gates of a typical enable or decode fix in metal, a flop for a new
# register stage, and its tie cell. Groups follow the data flow, and their cluster counts the
# units' share of the control logic.
set spare_cluster {
  NAND2x1_ASAP7_75t_R 2  NOR2x1_ASAP7_75t_R 2  AOI21x1_ASAP7_75t_R 1  OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1  OAI22x1_ASAP7_75t_R 1  XOR2x1_ASAP7_75t_R 1  XNOR2x1_ASAP7_75t_R 1
  INVx2_ASAP7_75t_R 2    BUFx4_ASAP7_75t_R 1    SDFHx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_groups {
  west  {u_front.u_ingest.* u_front.u_staging.* u_front.u_loader.*}               6
  lanes {u_evaluator.gen_lane*}                                                   10
  issue {u_evaluator.u_issue.* u_evaluator.u_sequencer.*}                         6
  east  {u_back.u_packer.* u_back.u_output_buffer.* u_back.u_data_skid.*}        8
  south {u_control.*}                                                             6
}
set spare_share_min 1.0               ;# percent of the core cells
set spare_share_max 2.0

# PLACEMENT
set place_density 0.62
set place_seed 1

# REPAIR
set setup_margin 0
set repair_max_utilization 75

# TARGETS
set target_utilization 54.0
set utilization_tolerance 4.0

# PORT BUFFERS
set port_buffer BUFx4_ASAP7_75t_R
set port_buffer_skip {clk s_axil_aclk scan_en test_mode}

# CLOCK TREE
set clock_layers {M4 M7}              ;# trunks; leaves take the signal layers
set clock_wire_layer M5               ;# leaf estimate, where the platform figure is far too resistive
# The tree builder took BUFx12f for over half of the tree and BUFx16f at the root of every
# gated branch, and their internal power was 41% of the clock network's.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_cluster_size 24
set clock_cluster_diameter 40.0
set clock_max_skew 30                 ;# ps
set clock_ndr root_only
set balance_clock s_axil_aclk         ;# delayed at its root to arrive with the core clock
set balance_reference clk
set balance_buffer BUFx4_ASAP7_75t_R
set balance_tolerance 5               ;# ps
set balance_limit 24
set sram_clock_lead 60                ;# ps ahead of the register mean at FF; SRAM inputs need 50 ps of hold
set sram_clock_lead_tolerance 20
set clock_macro_lead 160              ;# ps, at SS; setup into the SRAMs had 239 ps before the lead
set port_clock_late {}                ;# ps after the mean at SS that moves a port register's gate up the tree
set scan_end_late {}                  ;# ps from the mean at SS that moves a chain's end to another leaf
set port_register_skip {clk s_axil_aclk rst_n s_axil_aresetn scan_en test_mode scan_in* scan_out*}
set clock_tree_setup_margin 0
set clock_tree_hold_margin 8           ;# ps; the one hold round before the router

# GLOBAL ROUTE
set route_signal_layers {M2 M7}
set route_layer_adjustments {M2 0.50 M3 0.30 M4-M7 0.20}
set route_congestion_iterations 100
set route_setup_margin 0
set route_hold_margin -0.1            ;# ps; just under 0, so that ends that meet hold are not padded again

# DETAILED ROUTE
set detail_route_iterations 64
set detail_route_seed 0

# FILL
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
set shift_sdc constraints/zcmp_shift.sdc
set eco_setup_margin 12               ;# ps; sign-off read setup between 10 ps worse and 7 ps better than the router's extraction
set eco_hold_margin 8                 ;# ps; sign-off read a port input's hold 2.9 ps below the router's extraction
set eco_shift_hold_margin 5           ;# ps; sign-off read the rst_n input 3.7 ps below the router's extraction
set eco_hold_beyond 3
set eco_rounds 3

# CELLS
# Kept in step with synthesis: only flops with a scan twin, no latches, and no clock
# gates beyond the instantiated ones.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* ICGx1p* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQN*}
# Hold repair alone may use the delay cells, which the pattern *xp* above bars from
# everything else, and with them hold repair needs fewer cells.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set threads 8

# METAL ECO
# Pins whose input cones a patch in eco/ rewrites, named as in the synthesized netlist. Release
# 1.2 has no patch.
set eco_endpoints {}
set eco_frozen_layers {V7 M8 V8 M9}   ;# shapes that a metal change may not touch
if {[info exists ::env(ZCMP_THREADS)]} { set threads $::env(ZCMP_THREADS) }

# THE 1.1 GHZ GRADE
# The settings that differ from the 1.0 GHz grade's, each with its reason.
if {$grade eq "fast"} {
  # Sign-off holds port registers within 45.5 ps of the mean at 0.909 ns, and the ingest's
  # data register sat 51.5 ps after it on the grade's first layout. Branches between 20 and
  # 35 ps late stay, because moving the output registers' gate up took 190 more hold cells.
  set port_clock_late 35
  # The first flops of chains 1 and 2 sat 50 ps after the mean, behind nested gates.
  set scan_end_late 25
}

# THE 32-LANE DERIVATIVE
# The settings that differ from the 1.0 GHz grade's, each with its reason.
if {$grade eq "zcmp32"} {
  # Fixed from the first routed area (run zcmp32-1: 10,077 um2 of cells and taps and
  # 2,879 um2 of macros, 49.9% of the first outline). A core for 54% stopped the clock tree
  # stage (run zcmp32-2: no tree level brought the third staging macro's clocks within 20 ps
  # of the 60 ps SRAM lead), so the core is sized for 52%, nearer the first outline's tree.
  set core_rows 484                   ;# 130.68 um
  set core_sites 3630                 ;# 196.02 um, a 3:2 core
  # The output buffer is four register files, two columns of two below the keep-out, as the
  # four stack to more than its 106 um of east edge. The floorplan derives the columns.
  set macro_plan {
    staging       fakeregfile_128x64 {u_front*staging*}      3 MY east
    node_stack    fakeregfile_128x64 {u_front*node*}         1 MY east
    leaf_records  fakeregfile_128x64 {u_evaluator*leaf*}     1 R0 west
    output_buffer fakeregfile_128x64 {u_back*output*}        4 R0 west
    metadata      fakeram7_256x32    {u_back*meta*}          1 R0 west
  }
  # Twice the lane logic on a taller core widens the band from 47 to 78 um, and the
  # fourth pixel bank moves its west side by 6 um.
  set lane_band {56.0 134.0}
  # One cluster for about 1,200 placed cells, as at 16 lanes, keeps the spares above 1% of
  # 62,000 cells. The lanes and the east units grow most.
  set spare_groups {
    west  {u_front.u_ingest.* u_front.u_staging.* u_front.u_loader.*}               8
    lanes {u_evaluator.gen_lane*}                                                   18
    issue {u_evaluator.u_issue.* u_evaluator.u_sequencer.*}                         7
    east  {u_back.u_packer.* u_back.u_output_buffer.* u_back.u_data_skid.*}        10
    south {u_control.*}                                                             6
  }
}
