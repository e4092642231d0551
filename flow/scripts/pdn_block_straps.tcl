# straps over the blocks
# The core's M5 straps cross a register file's M4 rails once or twice, and
# the register files dropped 8.6 mV (1.2%) across that M5, so a block's rails
# get an M5 strap of each net every BLOCK_STRAP_PITCH.
add_pdn_stripe -grid $block_grid -layer M5 -width 0.12 -spacing 0.42 \
  -pitch $::env(BLOCK_STRAP_PITCH) -offset 0.3
add_pdn_connect -grid $block_grid -layers {M5 M6}
