# Abstract of one database for the footprint check
# The pins are written as make views writes them. The TopMetal1 obstruction
# keeps the writer's own shape, since the check does not compare obstructions.
read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
