# LOCAL REPAIRS
# On a routed layout the repairs must neither rebuild logic nor move or place again cells that
# they did not change, or the frozen logic and most of the wiring would be lost.
set_opt_config -keep_logic 1
set eco_repair_options {-skip_cell_moves -skip_placing_again}
