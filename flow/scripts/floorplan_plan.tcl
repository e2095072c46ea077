# Floorplan geometry shared by the flow's hooks

namespace eval ::cfm {
  # kit grid
  variable site_width 0.48
  variable row_height 3.78
  variable horizontal_pitch 0.42
  variable vertical_pitch 0.48

  # margin between the core and the die edge: one row north and south,
  # which keeps the outer rails and their vias inside the die, and six sites
  # east and west, which makes the frozen core's die 1,713.60 x 2,570.40 um,
  # 1.5 times as tall as wide
  variable margin_x 2.88
  variable margin_y 3.78

  # input port cells (port_cells.tcl): each input's diode and buffer stand
  # at its pin; a south pin's in the rows nearest the edge
  variable port_buffer sg13g2_buf_2
  variable port_rows 3
  # TopMetal1 supply straps (pdn.tcl): width, spacing between the pair,
  # pitch, and the first strap's centre from the core's left edge
  variable strap_width 4.0
  variable strap_spacing 4.0
  variable strap_pitch 60.0
  variable strap_offset 10.0

  # channels and keep-outs in um
  # The memory column fills the core's height, so its five channels share
  # what the strips leave. Each must hold at least its store's SRAM input and
  # read data registers.
  variable channel_count 5
  variable minimum_channel 70.0
  variable table_channel 70.0
  variable halo 10.0

  # memory column from north to south, each store as two strips
  variable store_order {0 2 pass 1 3}

  proc master_of { pattern } {
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if { [$master isBlock] && [string match $pattern [$master getName]] } {
          return $master
        }
      }
    }
    utl::error FLW 902 "No macro master matches $pattern"
  }

  proc microns { value } {
    return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  }

  proc strip_width { } { return [microns [[master_of *512x64*] getWidth]] }
  proc strip_height { } { return [microns [[master_of *512x64*] getHeight]] }
  proc table_width { } { return [microns [[master_of *512x16*] getWidth]] }
  proc table_height { } { return [microns [[master_of *512x16*] getHeight]] }

  # Snap the channel to 0.01 um, so that the strips and their vias stay on
  # the manufacturing grid.
  proc channel_height { core_height } {
    variable channel_count
    return [on_grid [expr { ($core_height - 8 * [strip_height]) / $channel_count }] 0.01]
  }

  proc table_block_width { } {
    variable halo
    return [expr { 2 * [table_width] + 2 * $halo }]
  }

  proc table_block_height { } {
    variable table_channel
    return [expr { 2 * [table_height] + $table_channel }]
  }

  # rows of the pass-through bus: twelve rows in the middle of its channel
  variable bus_rows 12
  # the first of them, counted from the bottom of the core
  proc bus_first_row { } {
    variable bus_rows
    variable row_height
    lassign [column_layout] strips pass_band
    lassign $pass_band bottom top
    lassign [core_box] x0 y0
    set middle [expr { ($bottom + $top) / 2 - $y0 }]
    return [expr { int(ceil(($middle - $bus_rows * $row_height / 2) / $row_height)) }]
  }

  # snap a coordinate down to the placement grid
  proc on_grid { value pitch } {
    return [expr { floor($value / $pitch + 1e-6) * $pitch }]
  }

  # the core as {x0 y0 x1 y1} in um
  proc core_box { } {
    set core [[ord::get_db_block] getCoreArea]
    return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
  }

  # {store strip x y orientation} for each 512x64 strip and the pass-through
  # channel, from the top of the core down
  proc column_layout { } {
    variable store_order
    lassign [core_box] x0 y0 x1 y1
    set height [strip_height]
    set channel [channel_height [expr { $y1 - $y0 }]]
    set y $y1
    set strips {}
    foreach store $store_order {
      if { $store eq "pass" } {
        set pass_top $y
        set y [expr { $y - $channel }]
        set pass_bottom $y
        continue
      }
      set upper_y [expr { $y - $height }]
      set lower_y [expr { $upper_y - $channel - $height }]
      lappend strips [list $store hi $x0 $upper_y R0]
      lappend strips [list $store lo $x0 $lower_y MX]
      set y $lower_y
    }
    return [list $strips [list $pass_bottom $pass_top]]
  }
}
