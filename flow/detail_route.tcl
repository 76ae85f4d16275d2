# Fill cells before detailed routing (PRE_DETAIL_ROUTE_TCL)
#
# Filler placed ahead of the router leaves it nothing to avoid afterwards.
# The kit's decap cells are left out of FILL_CELLS, since beside some cells
# they break the Metal1 spacing rule M1.b.

filler_placement $::env(FILL_CELLS)
check_placement
