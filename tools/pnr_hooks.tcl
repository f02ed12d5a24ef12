# OpenSTA's fanout and fanin searches under the names that the flow scripts use
if {[info commands all_fanout] eq "" && [info commands get_fanout] ne ""} {
  proc all_fanout {args} {
    get_fanout {*}$args
  }
}
if {[info commands all_fanin] eq "" && [info commands get_fanin] ne ""} {
  proc all_fanin {args} {
    get_fanin {*}$args
  }
}
