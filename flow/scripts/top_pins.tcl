source [file join [file dirname [info script]] top_geometry.tcl]
namespace eval geometry {
  proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} { lappend names $name; break }
      }
    }
    return $names
  }

  # STREAMS
  # Descriptors and particles enter on the west edge between the two banks of the strip's macros.
  set_io_pin_constraint -pin_names [ports_like {nd_* pt_*}] \
    -region left:[expr {$table_height + 2}]-[expr {$die_height - $table_height - 2}]

  # Results leave on the east edge beside the packer, below the moved tile.
  set_io_pin_constraint -pin_names [ports_like {rs_*}] -region right:[expr {$band_bottom + 2}]-[expr {$moved_y - 2}]

  # REGISTERS
  # The AXI4-Lite port uses the pin channel between the strip's macro columns on the south edge.
  set x0 [expr {$table_width + 1}]
  set_io_pin_constraint -pin_names [ports_like {axil_* irq}] -region bottom:$x0-[expr {$x0 + $macro_channel - 2}]

  # CLOCKS, RESETS AND TEST
  # These come up the channel between the two middle tiles of the south row.
  set x0 [expr {$strip_width + ($per_row / 2) * ($tile_width + $channel) - $channel + 1}]
  set_io_pin_constraint -pin_names [ports_like {*_clk *_rst_n test_mode scan_*}] \
    -region bottom:$x0-[expr {$x0 + $channel - 2}]
}
