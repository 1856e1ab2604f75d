# Changed registers of the patch

yosys -import

set out $::env(LINK_MASK_DIR)
set reports $out/reports
file mkdir $reports

# Read the cells with their functions, and the tile as a black box
foreach lib $::env(TOP_SYNTH_LIBS) {
  read_liberty -ignore_miss_func $lib
}
read_verilog -lib flow/link_mask/tile_stub.v

# Read release 1.0's netlist as gold and the patch's as gate
read_verilog $::env(LINK_MASK_START_NETLIST)
yosys rename grs_top gold
read_verilog $out/synth/1_synth.v
yosys rename grs_top gate
hierarchy

# Write both netlists for the cone copy
write_json $out/netlists.json

# Match registers and ports by name alone. Logic cells and their nets are
# named by synthesis, so equal names there mean nothing.
yosys rename -hide gold/c:* gold/t:DFF* %d gold/t:grs_tile %d
yosys rename -hide gate/c:* gate/t:DFF* %d gate/t:grs_tile %d
yosys rename -hide gold/w:_*
yosys rename -hide gate/w:_*
flatten gold gate

# Cut the tiles out: their outputs become inputs of both sides
delete gold/c:u_tile* gate/c:u_tile*
setundef -undriven -expose gold gate
opt_clean

# Prove every matched register and output, by induction
equiv_make gold gate equiv
equiv_simple
equiv_induct
tee -o $reports/compare_status.txt equiv_status
