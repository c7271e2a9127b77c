# Settings of the spare cells (eco/spare_cells.tcl) and of the metal-only
# ECO that uses them (eco/metal_eco.tcl)

# islands over the logic strip, rows by columns
set spare_island_rows 3
set spare_island_columns 12

# One island, in placement order: kind, master, count, tie group. Each tie
# group has a tie-low cell of its own, so that none drives more than 16
# inputs. The kit has no multiplexer: AOI22 with a spare inverter on the
# select stands in.
set spare_island_cells {
  flop  SDFHx1_ASAP7_75t_L  2 flops
  nand2 NAND2x1_ASAP7_75t_L 3 simple
  nor2  NOR2x1_ASAP7_75t_L  3 simple
  aoi21 AOI21x1_ASAP7_75t_L 3 complex
  oai21 OAI21x1_ASAP7_75t_L 1 complex
  aoi22 AOI22x1_ASAP7_75t_L 1 complex
  xor2  XOR2x1_ASAP7_75t_L  1 simple
  inv   INVx1_ASAP7_75t_L   4 flops
  buf   BUFx2_ASAP7_75t_L   1 flops
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_groups {flops simple complex}
set spare_tie_fanout 16

# Fillers are taken out within this window around an island's centre (um,
# either side), and the island's cells are legalized into those sites.
set spare_window_x 8.0
set spare_window_y 1.35

# The metal-only ECO routes its nets on these layers alone, so that the
# masks above them stay as they are.
set metal_eco_layers M2-M5
set metal_eco_held_layers M6-M7

# A D or enable pin that the ECO feeds and that meets hold at FF by less
# than this (ps, own extraction) gets a spare buffer ahead of it.
set metal_eco_hold_margin 5
set spare_buffer BUFx2_ASAP7_75t_L
