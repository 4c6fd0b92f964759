# Fill, final views and GDS
source [file dirname [info script]]/setup.tcl

# The routed database named by the Makefile's FINAL_FROM: the threshold swap
# after the ECO stages unless a run leaves them out
if {$::env(FINAL_FROM) ni {19_vt_swap 13_detail_route}} {
  error "FINAL_FROM is $::env(FINAL_FROM), not 19_vt_swap or 13_detail_route"
}
load_stage_corners $::env(FINAL_FROM)
set final [file normalize $build/../final]
file mkdir $final

# Fill the rows with filler cells only: decap cells placed after routing can
# break spacing to the wires. Each threshold flavour needs its own fillers.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement

# The clock trees' port buffers (buffer_net_driver in setup.tcl) moved each
# clock port onto a new net, <port>_source, and left the port's name on the
# buffer's output net. The Verilog netlist names a port and its net alike, so
# there the port would drive the tree and the buffer's input would float. Give
# such a port's net the port's name, and the buffer's output <port>_buffered.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} continue
  set old_name [$net getName]
  set other [$block findNet $name]
  if {$other eq "NULL"} continue
  $other rename ${name}_buffered
  $net rename $name
  log_step "port $name: its net renamed from $old_name to $name"
}

count_spares final
write_db $final/usb_ep_engine.odb
write_def $final/usb_ep_engine.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $final/usb_ep_engine.v
log_step "wrote the final database, DEF and netlist"

# Draw the routed layout
set ::env(IMAGE_DEF) $final/usb_ep_engine.def
set ::env(IMAGE_PNG) $final/usb_ep_engine.png
exec klayout -zz -r [file dirname [info script]]/routed_image.py >@ stdout 2>@ stderr

# Stream out: the kit's cells from its GDS, the macros as black boxes
set lyt $final/klayout.lyt
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $lyt \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef \
    {*}[lmap tag $vt_tags {string cat $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef}] \
    {*}[lmap name $macro_masters {string cat $platform/lef/$name.lef}] \
  --reference-dir $final >@ stdout 2>@ stderr
# The fakeram and fakeregfile macros have no layout, so they stay empty cells
set ::env(GDS_ALLOW_EMPTY) {fake.*}
set gds_files [lmap tag $vt_tags {string cat $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds}]
exec klayout -zz -rd design_name=usb_ep_engine -rd in_def=$final/usb_ep_engine.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$final/usb_ep_engine.gds \
  -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
log_step "wrote $final/usb_ep_engine.gds"
