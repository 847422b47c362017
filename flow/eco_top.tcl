# ======================================================================
# eco_top.tcl
# The top's ECO stage, which hands the route on
# ======================================================================
# The top has no ECO round yet. The routed database is handed on unchanged,
# and the top's timing is judged on the finish stage's extraction.
read_db $env(BUILD_DIR)/route.odb
write_db $env(BUILD_DIR)/eco.odb
puts "eco_top: route.odb handed on without an ECO round"
