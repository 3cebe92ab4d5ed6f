# ABSTRACT
# Every layer in use is blocked over the whole box here; scripts/lef_outline.py cuts it to the L.
read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
