# Flops of a narrowed array under the RTL's bit numbers, for the ECO stage (flow/scripts/eco.tcl)
# pompano::rename_from_write_data PATTERN SOURCE renames the flops whose names match PATTERN (groups: prefix, row, bit,
# suffix) so that each bit number is that of the SOURCE bit that reaches its D pin through buffers. Every row's flop of
# one bit must take the same data net, and every bit whose data net keeps SOURCE's name must give the same offset.

namespace eval pompano {}

proc pompano::rename_from_write_data {pattern source} {
  set block [ord::get_db_block]
  set flops {}
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] all prefix row bit suffix]} {
      continue
    }
    # The net that drives the D pin, through buffers
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL"} {
      utl::error FLW 387 "[$inst getName]: its D pin has no net"
    }
    lappend flops [list $inst $prefix $row $bit $suffix]
    dict lappend roots $bit [$net getName]
  }
  if {[llength $flops] == 0} {
    utl::error FLW 386 "no flop matches $pattern"
  }
  # Every row's flop of one bit takes the same write data bit, and each bit whose data net keeps the name of the
  # write data gives the offset, which must be one for all
  set offset ""
  set named 0
  dict for {bit names} $roots {
    if {[llength [lsort -unique $names]] != 1} {
      utl::error FLW 388 "the flops of bit $bit take different data nets: [lsort -unique $names]"
    }
    if {[regexp {^(.*)\\\[([0-9]+)\\\]$} [lindex $names 0] all base index] && $base eq $source} {
      incr named
      if {$offset eq ""} {
        set offset [expr {$index - $bit}]
      } elseif {$index - $bit != $offset} {
        utl::error FLW 388 "bit $bit takes $source bit $index, not at the offset of $offset"
      }
    }
  }
  if {$offset eq ""} {
    utl::error FLW 387 "no flop's data net keeps the name $source"
  }
  set final {}
  foreach flop $flops {
    lassign $flop inst prefix row bit suffix
    lappend final $inst "$prefix\\\[$row\\\]\\\[[expr {$bit + $offset}]\\\]$suffix"
  }
  foreach {inst name} $final {
    $inst rename "pompano_renamed_[$inst getId]"
  }
  foreach {inst name} $final {
    $inst rename $name
  }
  utl::info FLW 385 [format "%d flops renamed by an offset of %d bits, from %d of %d bits whose data nets keep the name %s (the others' nets carry another name of the same signal)" \
    [llength $flops] $offset $named [dict size $roots] $source]
}
