# Picture of a stage's DEF: PICTURE_DEF to PICTURE_PNG, with the kit's LEFs
# and the macros' in PICTURE_LEFS

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and blockages; wires and straps would hide them
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
