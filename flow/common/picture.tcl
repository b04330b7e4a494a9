# Layout picture of a stage's database: cells, macros and pins, without the supply nets

read_db $::env(ODB)
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
