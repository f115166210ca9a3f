[tasks]
none
guard_update
filter_reset
gate_reset
core_reset

[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
none: read_slang kit_cells.sv hbe_sync.sv hbe_reset_sync.sv hbe_clock_gate.sv hbe_defect_gate.sv hbe_rank_filter.sv hbe_chan_out.sv chan_core_miter.sv --top chan_core_miter
guard_update: read_slang kit_cells.sv hbe_sync.sv hbe_reset_sync.sv hbe_clock_gate.sv hbe_defect_gate.sv hbe_rank_filter.sv hbe_chan_out.sv chan_core_miter.sv --top chan_core_miter
gate_reset: read_slang kit_cells.sv hbe_sync.sv hbe_reset_sync.sv hbe_clock_gate.sv hbe_defect_gate.sv hbe_rank_filter.sv hbe_chan_out.sv chan_core_miter.sv --top chan_core_miter
core_reset: read_slang kit_cells.sv hbe_sync.sv hbe_reset_sync.sv hbe_clock_gate.sv hbe_defect_gate.sv hbe_rank_filter.sv hbe_chan_out.sv chan_core_miter.sv --top chan_core_miter
filter_reset: read_slang kit_cells.sv hbe_sync.sv hbe_reset_sync.sv hbe_clock_gate.sv hbe_defect_gate.sv hbe_rank_filter.sv hbe_chan_out.sv chan_core_miter.sv --top chan_core_miter -G KEEP_PIXEL=1
prep -top chan_core_miter
flatten
formalff -declockgate
opt_clean
setundef -zero -init
guard_update: mutate -mode const1 -module chan_core_miter -cell $driver$g_copy[1].u_defect_gate.guard_update -port Q -portbit 0
filter_reset: mutate -mode const1 -module chan_core_miter -cell $driver$g_copy[1].g_pixel[1].g_filter.u_filter.filter_reset_n -port Q -portbit 0
gate_reset: mutate -mode const1 -module chan_core_miter -cell $driver$g_copy[1].u_defect_gate.gate_reset_n -port Q -portbit 0
core_reset: mutate -mode const1 -module chan_core_miter -cell $driver$g_copy[1].u_out.out_reset_n -port Q -portbit 0
opt_clean

[files]
kit_cells.sv
chan_core_miter.sv
../../rtl/hbe_sync.sv
../../rtl/hbe_reset_sync.sv
../../rtl/hbe_clock_gate.sv
../../rtl/hbe_defect_gate.sv
../../rtl/hbe_rank_filter.sv
../../rtl/hbe_chan_out.sv
