set "::so::activity(core_clk)" {1.70068e+09 0.5}
set "::so::activity(core_rst_n)" {353425 0.987116}
set "::so::activity(tile\[0\].u_sram_a.u_ram.ce_in)" {1.80954e+08 0.212801}
set "::so::activity(tile\[0\].u_sram_a.u_ram.clk)" {1.70068e+09 0.5}
set "::so::activity(tile\[0\].u_sram_a.u_ram.we_in)" {2.8274e+06 0.106401}
set "::so::activity(tile\[0\].u_sram_b.u_ram.ce_in)" {1.80954e+08 0.212801}
set "::so::activity(tile\[0\].u_sram_b.u_ram.clk)" {1.70068e+09 0.5}
set "::so::activity(tile\[0\].u_sram_b.u_ram.we_in)" {2.8274e+06 0.106401}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
