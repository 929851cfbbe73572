# Every supply pin of every instance is on a supply net, and each supply net has its grid.
set out $::env(FLOW_OUT)
read_db $out/final.odb
set block [ord::get_db_block]

# supply pins
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# grid wires
set bare 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    puts "supply net without grid: $name"
    incr bare
  }
}

puts "supply check: $open unconnected supply pins, $bare supply nets without grid"
if {$open || $bare} {
  exit 1
}
