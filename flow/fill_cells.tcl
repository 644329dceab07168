# Row fill

# Fill with plain fillers of every threshold flavour that the rows hold
# Decap cells are left out, since nothing here budgets their leakage.
set fill_cells {
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
}

# Fill the rows and join every cell to the supplies, the tree's buffers too, which repair keeps as
# dont_touch
proc fill_rows {} {
  global fill_cells
  filler_placement $fill_cells
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
    }
  }
  global_connect
}
