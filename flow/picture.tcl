# Picture of a saved stage from its DEF: macros and cells, without wires or the supply grid

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# The level's script sets picture_groups, triples of legend text, highlight
# group and instance patterns, where the first group that matches wins
proc group_of {name} {
  foreach {text group patterns} $::picture_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

foreach inst [$block getInsts] {
  set group [group_of [$inst getName]]
  if {$group ne ""} {
    lappend picture_members($group) [$inst getName]
  }
}

# A renamed unit would leave its colour out of the picture without a word
foreach {text group patterns} $picture_groups {
  if {![info exists picture_members($group)]} {
    error "no instance matches $text ($patterns)"
  }
  puts "$text: [llength $picture_members($group)] instances"
}

# Legend colours, brighter than the highlight groups' so that the dark ones read on black
set legend_colours {0 #00ff00 1 #ffff00 2 #00ffff 3 #ff00ff 4 #ff3030 5 #30c030 6 #c040c0 7 #6a6aff}

# Width in pixels of a legend text, roughly, since the drawing has no font
# metrics to ask
set legend_size 16
proc text_width {text} {
  set narrow [regexp -all {[iljtfrI ._]} $text]
  set wide [regexp -all {[mw]} $text]
  set capital [regexp -all {[A-HJ-Z]} $text]
  set width [expr {11.0 * [string length $text] - 5 * $narrow + 5 * $wide + 1.5 * $capital}]
  return [expr {$width * $::legend_size / 13.0}]
}

# Display controls, highlights and labels need the layout window, which
# exists only while gui::show runs its script. Without it they are refused.
proc draw_picture {} {
  global block picture_groups picture_members legend_colours

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Misc/Instances/*" visible false

  foreach {text group patterns} $picture_groups {
    foreach name $picture_members($group) {
      gui::highlight_inst $name $group
    }
  }

  # Macro names, without the wrapper's u_macro and the levels above it
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set name [lindex [split [string map {.u_macro ""} [$inst getName]] .] end]
    gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $name center white 18
  }

  # Die with a margin, and a strip below it for the legend
  set die [$block getDieArea]
  set width $::env(PICTURE_WIDTH)
  set left [ord::dbu_to_microns [$die xMin]]
  set right [ord::dbu_to_microns [$die xMax]]
  set micron_per_pixel [expr {($right - $left) / ($width - 40.0)}]
  set margin [expr {20 * $micron_per_pixel}]
  set bottom [expr {[ord::dbu_to_microns [$die yMin]] - $margin - 36 * $micron_per_pixel}]
  set top [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]

  # Legend in the strip, the design and stage first
  set x $left
  set y [expr {$bottom + 21 * $micron_per_pixel}]
  set legend [list "[$block getName] [file rootname [file tail $::env(PICTURE_DEF)]]" white]
  foreach {text group patterns} $picture_groups {
    lappend legend $text [dict get $legend_colours $group]
  }
  foreach {text colour} $legend {
    gui::add_label $x $y $text "left center" $colour $::legend_size
    set x [expr {$x + ([text_width $text] + 24) * $micron_per_pixel}]
  }

  save_image -area [list [expr {$left - $margin}] $bottom [expr {$right + $margin}] $top] \
    -width $width [file normalize $::env(PICTURE_PNG)]
}

# A picture that can't be written is only a warning of the drawing
file delete -force $::env(PICTURE_PNG)
gui::show draw_picture false
if {![file exists $::env(PICTURE_PNG)]} {
  error "no picture written to $::env(PICTURE_PNG)"
}
