# run_proofs.sh replaces @BEFORE@ with the folder that holds hbe_map_before.sv, which it
# extracts from the history, and runs the copy from this folder.
# The deep task is a bounded run from reset with zero set and read data, for fault copies of
# the map: the induction of equal ends undecided on a fault, and deep gives its counterexample.
[tasks]
equal
deep

[options]
equal: mode prove
equal: depth 2
deep: mode bmc
deep: depth 24

[engines]
equal: smtbmc --nopresat yices
deep: abc bmc3

[script]
equal: read_slang -D FORMAL --top map_miter hbe_map_queue.sv hbe_map_cell_add_before.sv hbe_map_before.sv hbe_map_cell_add.sv hbe_map.sv map_miter.sv
deep: read_slang -D FORMAL -D DEEP --top map_miter hbe_map_queue.sv hbe_map_cell_add_before.sv hbe_map_before.sv hbe_map_cell_add.sv hbe_map.sv map_miter.sv
prep -flatten -top map_miter
setundef -zero -init
memory_map
opt -full

[files]
@BEFORE@/hbe_map_cell_add_before.sv
@BEFORE@/hbe_map_before.sv
map_miter.sv
../../rtl/hbe_map_queue.sv
../../rtl/hbe_map_cell_add.sv
../../rtl/hbe_map.sv
