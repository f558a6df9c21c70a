# ==============================================================================
# settings.tcl : libraries, layers and floorplan figures of opm
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(OPM_BUILD)
set threads  $::env(OPM_THREADS)
set sdc_func constraints/opm_func.sdc

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef  $platform/lef/fakeregfile_128x64.lef
set macro_cell fakeregfile_128x64

source flow/libraries.tcl
set slow_libs [slow_liberty_files $platform]

# Fast corner for hold, with the register file's one typical view
set fast_libs [lmap lib [lrange $slow_libs 0 end-1] { string map {_SS_ _FF_} $lib }]
lappend fast_libs $platform/lib/NLDM/fakeregfile_128x64.lib

set dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* DFFASRHQN* DFFL* DHL* DLL* SDFL*}

# The platform's pattern bars the LVT delay cells, which hold repair frees.
set hold_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# M1 carries the cells' own pins, so signals start on M2 as in the platform.
set signal_layers    M2-M7
set clock_layers     M4-M7
set west_pin_layers  {M4 M6}
set south_pin_layers {M5 M7}

# ------------------------------------------------------------------------------
# Floorplan figures (um)
# ------------------------------------------------------------------------------
# The outline is fixed at RTL freeze: a 198.72 um box, 46 steps of 4.32 um
# (90 M5 tracks), less its northeast quarter. The step keeps the banks' pin
# edges in one phase against the M5 tracks. The floorplan stops when the
# netlist no longer fits the L at the utilization ceiling.
set box_side            198.72
set box_step            4.32
set target_utilization  0.46
set max_utilization     0.50
set core_margin   1.08
set macro_margin  5.0
set pin_channel   10.8
set pair_gap      10.0
set row_gap       5.0
set hub_gap       4.32
set west_band     16.2
set south_band    27.0
set east_band     16.2
set tap_distance  25.0
set tap_cell      TAPCELL_ASAP7_75t_L
set max_region_density 0.60

# Density to which the flow keeps the west band after each hold repair, below
# the ceiling, since later repairs add cells there too.
set west_band_density 0.56

# Cells fenced into the hub: both crossbars with their register, and the
# read crossbar's one-hot select register.
set hub_cells {u_read_xbar.* u_write_xbar.* macro_select_q*}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# A clock gate gets one copy for each region that holds at least the given
# count of its registers. Regions are squares of a quarter of the box side,
# twelve in the L.
set gate_region_side [expr {$box_side / 4}]
set gate_region_sinks 8

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chains 16

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density 0.55

# ------------------------------------------------------------------------------
# ECO room
# ------------------------------------------------------------------------------
# Free sites beside the ready and hazard-hold flops, the control unit with the
# load/unload arbiter, and the status word's hazard flag flops, where the two
# ECOs add about 90 gates and 5 flops.
set eco_room_cells {u_hazard.opd_req_ready* u_hazard.hazard_hold_q* u_ctrl.* u_cmd_sync.hazard_flag_q* u_reg_port.word_hazard_flag_q*}
set eco_room_sites 20
