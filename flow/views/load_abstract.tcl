# Abstract and timing models in OpenROAD

set views $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)

# Read the technology and the abstract
read_lef $::env(VIEWS_TECH_LEF)
read_lef $views/alderney_ave.lef
set master [[ord::get_db] findMaster alderney_ave]
if {$master eq "NULL"} {
  error "views-load: no macro alderney_ave in $views/alderney_ave.lef"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set pins {}
foreach term [$master getMTerms] {
  lappend pins [$term getName]
}
set obstructions [llength [$master getObstructions]]
puts [format "views-load: LEF alderney_ave %s, %.2f by %.2f um, %d pins, %d obstructions" \
  [$master getType] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [llength $pins] $obstructions]

# Read each timing model into a corner of its own
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/alderney_ave_$corner.lib
  set names {}
  foreach pin [get_lib_pins alderney_ave_$corner/alderney_ave/*] {
    lappend names [get_name $pin]
  }

  # Leave out the bus names, keeping their bits
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict set buses $bus 1
    }
  }
  set bits {}
  foreach name $names {
    if {![dict exists $buses $name]} {
      dict set bits $name 1
    }
  }

  # Match the model's pins to the abstract's
  set missing [lmap pin $pins {expr {[dict exists $bits $pin] ? [continue] : $pin}}]
  set extra [lmap bit [dict keys $bits] {expr {$bit in $pins ? [continue] : $bit}}]
  if {[llength $missing] || [llength $extra]} {
    error "views-load: LEF and $corner model pins differ, LEF only: [lrange $missing 0 4], model only: [lrange $extra 0 4]"
  }
  puts "views-load: Liberty alderney_ave_$corner/alderney_ave, [dict size $bits] pins, as in the LEF"
}
