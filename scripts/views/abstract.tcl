read_db $::env(ODB)

# every layer that carries shapes is blocked over the whole die, which leaves
# the bond pad openings as the only access
write_abstract_lef -bloat_occupied_layers $::env(LEF)
