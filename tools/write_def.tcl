# DEF of a stage's database, for tools that cannot read laypnr's .odb
read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
