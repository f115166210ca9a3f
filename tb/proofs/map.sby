# run_proofs.sh replaces @BEFORE@ with the folder that holds hbe_map_before.sv, which it
# extracts from the history, and runs the copy from this folder.
[tasks]
equal

[options]
mode prove
depth 2

[engines]
smtbmc --nopresat yices

[script]
read_slang -D FORMAL --top map_miter hbe_map_queue.sv hbe_map_cell_add_before.sv hbe_map_before.sv hbe_map_cell_add.sv hbe_map.sv map_miter.sv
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
