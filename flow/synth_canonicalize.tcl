# register arrays to flip-flops, one word at a time
# memory_share would otherwise merge the word ports into wide rows (tile_x
# becomes two 48-bit rows), and the flops lose the array index of the RTL.
yosys proc
memory_collect
memory_map
opt_clean
