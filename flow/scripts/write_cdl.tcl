# The SPICE netlist of a routed block (CDL_ODB to CDL_OUT), from its final database and the kit's
# CDL of every cell and SRAM that it instantiates (CDL_MASTERS). The top's LVS compares the block's
# layout with it.
read_db $::env(CDL_ODB)
write_cdl -masters $::env(CDL_MASTERS) $::env(CDL_OUT)
