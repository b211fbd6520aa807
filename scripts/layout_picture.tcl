# Layout picture

source flow/settings.tcl

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
# The caller passes a DEF without its supply wiring, whose straps would hide the cells.
read_def $::env(PICTURE_DEF)

# Draw it
puts "picture: writing $::env(PICTURE_PNG)"
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
