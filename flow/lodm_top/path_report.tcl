# READ PIPELINE AND LOOP PATHS
# The stages to watch, each reported apart: the scheduler's pick, the engines' context loop (its registers,
# then its macro read), the read address fanning out to the eight banks, and the read data converging on
# the crossbar.

proc ::register_pins {pattern pin} {
  return [get_pins -quiet "$pattern/$pin"]
}

proc ::macro_pins {master pins} {
  set found {}
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin $pins {
      set found [concat $found [get_pins -quiet -of_objects $cell -filter "name =~ $pin"]]
    }
  }
  return $found
}

proc ::watched_paths {} {
  set bank_address [macro_pins fakeregfile_128x64 {raddr_in* ren_in}]
  set bank_clock [macro_pins fakeregfile_128x64 {rclk}]
  set context_clock [macro_pins fakeregfile_32x46 {rclk}]
  set crossbar_data [register_pins u_crossbar.* D]
  return [list \
    pick [list -from [register_pins u_scheduler.* CLK] -to [register_pins u_scheduler.* D]] \
    context [list -from [register_pins u_engine*.* CLK] -to [register_pins u_engine*.* D]] \
    context_read [list -from $context_clock -to [register_pins u_engine*.* D]] \
    address [list -to $bank_address] \
    read [list -from $bank_clock -to $crossbar_data]]
}

proc ::report_watched_paths {file} {
  set channel [open $file w]
  close $channel
  foreach {stage selection} [watched_paths] {
    set slack ""
    foreach path [find_timing_paths -path_delay max {*}$selection -group_path_count 1] {
      set slack [format %.1f [get_property $path slack]]
    }
    puts "timing: $stage: worst setup slack $slack ps"
    sta::redirect_file_append_begin $file
    puts "STAGE $stage: worst setup slack $slack ps"
    report_checks -path_delay max {*}$selection -group_path_count 1 -fields {slew cap fanout} -digits 1
    sta::redirect_file_end
  }
}
