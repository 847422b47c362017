# ======================================================================
# eco_top.tcl
# The top's ECO stage while its route has violations
# ======================================================================
# The slice's ECO rounds (eco.tcl) each end in a detailed route, which on the
# top's layout with the router's violations left takes a pass of the router
# (about an hour) and more. Until the top routes, its ECO stage hands the
# routed database on unchanged, and its timing is judged on the extracted
# layout of the finish stage.
read_db $env(BUILD_DIR)/route.odb
write_db $env(BUILD_DIR)/eco.odb
puts "eco_top: route.odb handed on without an ECO round"
