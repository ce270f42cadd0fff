# Hands a saved stage to tools that read DEF.
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
