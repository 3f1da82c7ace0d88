# Abstract of the assembled block from the top's final database

read_db $::env(VIEWS_TOP_ODB)
write_abstract_lef $::env(VIEWS_TOP_LEF)
