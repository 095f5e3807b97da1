set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(en)" {1e+08 0.75}
set "::so::activity(a)" {4e+08 0.5}
set "::so::activity(b)" {4e+08 0.5}
set "::so::activity(y)" {2e+08 0.5}
set "::so::activity(clkbuf_0_clk.A)" {2e+09 0.5}
set "::so::activity(clkbuf_0_clk.Y)" {2e+09 0.5}
set "::so::activity(u_tie.L)" {0 0}
set "::so::activity(u_icg.CLK)" {2e+09 0.5}
set "::so::activity(u_icg.ENA)" {1e+08 0.75}
set "::so::activity(u_icg.SE)" {0 0}
set "::so::activity(u_icg.GCLK)" {1.5e+09 0.375}
set "::so::activity(u_nand.A)" {4e+08 0.5}
set "::so::activity(u_nand.B)" {4e+08 0.5}
set "::so::activity(u_nand.Y)" {3e+08}
set "::so::activity(r_reg\[0\].CLK)" {1.5e+09 0.375}
set "::so::activity(r_reg\[0\].D)" {3e+08 0.75}
set "::so::activity(r_reg\[0\].QN)" {2e+08 0.25}
set "::so::activity(r_reg\[1\].CLK)" {2e+09 0.5}
set "::so::activity(r_reg\[1\].D)" {2e+08 0.25}
set "::so::activity(r_reg\[1\].QN)" {2e+08 0.75}
set "::so::activity(u_out.A)" {2e+08 0.75}
set "::so::activity(u_out.Y)" {2e+08 0.25}
set "::so::activity(u_sram.clk)" {2e+09 0.5}
set "::so::activity(u_sram.ce_in)" {1e+08 0.75}
set "::so::activity(u_sram.we_in)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
