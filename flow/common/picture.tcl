# Layout picture from a DEF, drawn by OpenROAD

source $::env(FLOW_CFG)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the grid, pins and placement density. A wider picture of every cell
# outline passes 200 kB, so the heat map stands for the cells.
set picture $::env(PICTURE_PNG)
file mkdir [file dirname $picture]
file delete $picture
save_image -width $::env(PICTURE_WIDTH) -display_option {{Heat Maps/Placement Density} true} $picture
if {![file exists $picture]} {
  error "no picture written"
}
puts "wrote $picture, [file size $picture] bytes"
