# Padding before legalization

# Keep a site free beside tie cells, which break npc.2 where they abut some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
