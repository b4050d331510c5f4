# a picture of the routed block, for the documents
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $build_dir/final/$design_top.def
save_image -resolution 1.2 $build_dir/final/$design_top.png
