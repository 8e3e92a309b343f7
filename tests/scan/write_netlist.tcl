# the database holds its own technology and cell views, so no LEF is read first
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
