read_db $::env(OUT)/6_final.odb

# every layer that the block occupies is blocked whole, so the chip routes only to the pins on the edges
set views $::env(OUT)/views
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
