source flow/settings.tcl
set out $::env(OUT_DIR)

read_db $::env(IN_DB)
source eco/netlist_change.tcl

set report [open $out/used_spares.tsv w]
puts $report "instance\tmaster\tx_um\ty_um\tfunction\tnets"
foreach entry $used_spares { puts $report [join $entry "\t"] }
close $report

set report [open $out/touched_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] { puts $report $name }
close $report

set report [open $out/scan_chains.tsv w]
puts $report "chain\tposition\tinstance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach flop [chain_flops $chain] {
        puts $report "$chain\t$position\t[$flop getName]"
        incr position
    }
}
close $report

# the registers that the change feeds must be exactly those that the derivation found
set changed {}
foreach net [$block getNets] {
    if {![string match eco1_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} { lappend changed [plain_name [[$iterm getInst] getName]] }
    }
}
set file [open $::env(REGISTERS)]
set derived [lsort [split [string trim [read $file]] "\n"]]
close $file
if {[lsort $changed] ne $derived} {
    error "connect: the change feeds [lsort $changed], but the derivation found $derived"
}
puts "connect: the change feeds the [llength $derived] registers that the derivation found"

foreach {chain name position} $moved_heads {
    puts "connect: chain $chain now starts at $name, which was at position $position"
}
puts "connect: [llength $used_spares] spares used, [dict size $touched_nets] nets touched"

write_db $out/connect.odb
write_def $out/connect.def
write_verilog $out/connect.v
