# Tie cell padding

# Keep a site free each side of conb_1, because one that abuts some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
