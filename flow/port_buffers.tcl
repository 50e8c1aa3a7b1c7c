# An input port that still reaches combinational logic without a buffer gets one, because every
# switching port needs a buffer at the boundary and buffer_ports passes some by (ing_valid and
# egr_ready, each into one gate). Every port buffer is then kept, since timing repair removed
# egr_ready's; hold buffers stay free for the hold-trim ECO.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set registers {}
foreach register [all_registers] {
  dict set registers [get_full_name $register] 1
}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_sources} {
    continue
  }
  set bare {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      continue
    }
    if {[dict exists $registers [get_full_name $cell]]} {
      continue
    }
    lappend bare $pin
  }
  if {[llength $bare]} {
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -load_pins $bare -buffer_name port_buffer \
      -net_name port_buffer_net
    puts "port buffer: input port [get_full_name $port] before [llength $bare] pins"
  }
}

foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_sources} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer] && ![string match hold* [get_full_name $cell]]} {
      set_dont_touch $cell
    }
  }
}
