# planned buses, by the outputs of the registers that drive them (from), the data inputs of the
# registers that end them (to), macro pins and ports
set planned_buses {
    write_broadcast M6-M7 {
        from {u_pstore.head_q* u_pstore.head_valid_q*
              u_pstore.gen_mouth*.u_mouth.mouth_wr_q* u_pstore.gen_mouth*.u_mouth.mouth_skid_q*}
        pins {fakeram7_2048x39 {wd_in* we_in ce_in}}
    }
    read_address M6-M7 {
        from {u_seg.u_reader.rd_addr* u_seg.u_reader.rd_valid* u_pstore.gen_mouth*.u_mouth.mouth_rd_addr_q*}
        pins {fakeram7_2048x39 {addr_in*}}
    }
    read_gather M5-M6 {
        to {u_pstore.gen_mouth*.u_mouth.capture_q*}
        from {u_pstore.gen_mouth*.u_mouth.decode_q* u_pstore.gen_mouth*.u_mouth.decode_valid_q*}
        pins {fakeram7_2048x39 {rd_out*}}
    }
    code_block_write M4-M5 {
        from {u_seg.cbw_data* u_seg.cbw_addr* u_seg.cbw_valid*}
        pins {fakeregfile_64x64 {wdata_in* waddr_in* wen_in}}
    }
    code_block_read M4-M5 {
        pins {fakeregfile_64x64 {rdata_out* raddr_in* ren_in}}
    }
    codeword M4-M5 {
        from {u_enc.cw_data*}
    }
    output M4-M5 {
        from {u_rm.out_tdata* u_rm.out_tkeep* u_rm.out_tuser* u_rm.out_tlast* u_rm.out_tvalid*}
        ports {out_tdata* out_tkeep* out_tuser* out_tlast out_tvalid}
    }
    ingest M4-M5 {
        ports {ingest_tdata* ingest_tkeep* ingest_tuser ingest_tlast ingest_tvalid}
    }
    command M4-M5 {
        ports {cmd_data* cmd_valid}
    }
    process_table M4-M5 {
        pins {fakeram_256x64 {wd_in* addr_in* we_in ce_in rd_out*}}
    }
}

# synthesis puts inverters behind the QN outputs, so a bus runs on through buffers and inverters
proc through_repeaters {nets downstream} {
    set ahead [expr {$downstream ? "input" : "output"}]
    set behind [expr {$downstream ? "output" : "input"}]
    set found [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set name [get_full_name $net]
        if {[dict exists $found $name]} continue
        dict set found $name $net
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == $ahead"] {
            set cell [get_cells -of_objects $pin]
            if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} continue
            foreach next [get_pins -of_objects $cell -filter "direction == $behind"] {
                lappend nets {*}[get_nets -quiet -of_objects $next]
            }
        }
    }
    return [dict values $found]
}

proc planned_bus_nets {name plan} {
    set downstream {}
    set upstream {}
    foreach {kind patterns} $plan {
        switch $kind {
            from - to {
                foreach pattern $patterns {
                    set registers [get_cells -quiet $pattern -filter "is_sequential == true"]
                    if {![llength $registers]} { error "bus nets: $name has no register $pattern" }
                    if {$kind eq "from"} {
                        lappend downstream {*}[get_nets -quiet -of_objects \
                            [get_pins -of_objects $registers -filter "direction == output"]]
                    } else {
                        lappend upstream {*}[get_nets -quiet -of_objects \
                            [get_pins -of_objects $registers -filter "lib_pin_name == D"]]
                    }
                }
            }
            pins {
                lassign $patterns master pins
                set macros [get_cells -quiet * -filter "ref_name == $master"]
                if {![llength $macros]} { error "bus nets: $name has no $master" }
                foreach pattern $pins {
                    foreach pin [get_pins -of_objects $macros -filter "lib_pin_name =~ $pattern"] {
                        if {[get_property $pin direction] eq "output"} {
                            lappend downstream {*}[get_nets -quiet -of_objects $pin]
                        } else {
                            lappend upstream {*}[get_nets -quiet -of_objects $pin]
                        }
                    }
                }
            }
            ports {
                foreach pattern $patterns {
                    set ports [get_ports -quiet $pattern]
                    if {![llength $ports]} { error "bus nets: $name has no port $pattern" }
                    foreach port $ports {
                        set net [get_nets -quiet -of_objects $port]
                        if {[get_property $port direction] eq "input"} {
                            lappend downstream {*}$net
                        } else {
                            lappend upstream {*}$net
                        }
                    }
                }
            }
            default { error "bus nets: $name has an entry $kind" }
        }
    }
    set nets [dict create]
    foreach net [concat [through_repeaters $downstream 1] [through_repeaters $upstream 0]] {
        dict set nets [get_full_name $net] $net
    }
    return [dict values $nets]
}

set bus_nets {}
foreach {name layers plan} $planned_buses {
    set nets [planned_bus_nets $name $plan]
    lappend bus_nets $name $layers $nets
    puts "bus nets: $name, [llength $nets] nets for $layers"
}
