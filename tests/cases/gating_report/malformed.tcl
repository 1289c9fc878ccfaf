set "::so::activity(clk)" {2e+08 0.5}
set "::so::activity(rst_n)" {400 0.9999}
set "::so::activity(en)" {1e+06 0.25}
set "::so::activity(d\[0\])" {5e+07 0.5}
set "::so::activity(d\[1\])" {5e+07 0.5}
set "::so::activity(d\[2\])" {5e+07 0.5}
set "::so::activity(clkbuf_0_clk.A)" {2e+08 0.5}
set "::so::activity(clkbuf_0_clk.X)" {2e+08 0.5}
set "::so::activity(en_q\$_DFF_PP0_.CLK)" {2e+08 0.5}
set "::so::activity(en_q\$_DFF_PP0_.D)" {1e+06 0.25}
set "::so::activity(en_q\$_DFF_PP0_.Q)" {2e+06 0.25}
set "::so::activity(en_q\$_DFF_PP0_.RESET_B)" {400 0.9999}
set "::so::activity(en_q\$_DFF_PP0_.SCD)" {0 0}
set "::so::activity(en_q\$_DFF_PP0_.SCE)" {0 0}
set "::so::activity(u_gate.tie_low.L_LO)" {0 0}
set "::so::activity(u_gate.tie_high.L_HI)" {0 1}
set "::so::activity(u_gate.reset_open\$_DFF_PP1_.CLK)" {2e+08 0.5}
set "::so::activity(u_gate.reset_open\$_DFF_PP1_.D)" {0 1}
set "::so::activity(u_gate.reset_open\$_DFF_PP1_.Q)" {400 0.9999}
set "::so::activity(u_gate.reset_open\$_DFF_PP1_.RESET_B)" {400 0.9999}
set "::so::activity(u_gate.reset_open\$_DFF_PP1_.SCD)" {0 0}
set "::so::activity(u_gate.reset_open\$_DFF_PP1_.SCE)" {0 0}
set "::so::activity(_20_.A)" {400 0.9999}
set "::so::activity(_20_.Y)" {400 0.0001}
set "::so::activity(_21_.A)" {2e+06 0.25}
set "::so::activity(_21_.B)" {400 0.0001}
set "::so::activity(_21_.X)" {2e+06 0.25}
set "::so::activity(u_gate.u_cell.CLK)" {2e+08 0.5}
set "::so::activity(u_gate.u_cell.GATE)" {2e+06 0.25}
set "::so::activity(u_gate.u_cell.GCLK)" {5e+07 0.125}
set "::so::activity(u_gate.u_cell.SCE)" {0 0}
set "::so::activity(_10_.A)" {5e+07 0.5}
set "::so::activity(_10_.B)" {3e+07 0.5}
set "::so::activity(_10_.X)" {6e+07 0.5}
set "::so::activity(_11_.A)" {5e+07 0.5}
set "::so::activity(_11_.B)" {1.5e+07 0.5}
set "::so::activity(_11_.X)" {6e+07 0.5}
set "::so::activity(_12_.A)" {5e+07 0.5}
set "::so::activity(_12_.B)" {1.5e+07 0.5}
set "::so::activity(_12_.X)" {6e+07 0.5}
set "::so::activity(u_acc.sum\[0\]\$_DFFE_PP0P_.CLK)" {5e+07 0.125}
set "::so::activity(u_acc.sum\[0\]\$_DFFE_PP0P_.D)" {6e+07 0.5}
set "::so::activity(u_acc.sum\[0\]\$_DFFE_PP0P_.Q)" {3e+07 0.5}
set "::so::activity(u_acc.sum\[0\]\$_DFFE_PP0P_.RESET_B)" {400 0.9999}
set "::so::activity(u_acc.sum\[0\]\$_DFFE_PP0P_.SCD)" {0 0}
set "::so::activity(u_acc.sum\[0\]\$_DFFE_PP0P_.SCE)" {0 0}
set "::so::activity(u_acc.sum\[1\]\$_DFFE_PP0P_.CLK)" {5e+07 0.125}
set "::so::activity(u_acc.sum\[1\]\$_DFFE_PP0P_.D)" {6e+07 0.5}
set "::so::activity(u_acc.sum\[1\]\$_DFFE_PP0P_.Q)" {1.5e+07
set "::so::activity(u_acc.sum\[1\]\$_DFFE_PP0P_.RESET_B)" {400 0.9999}
set "::so::activity(u_acc.sum\[1\]\$_DFFE_PP0P_.SCD)" {0 0}
set "::so::activity(u_acc.sum\[1\]\$_DFFE_PP0P_.SCE)" {0 0}
set "::so::activity(u_acc.sum\[2\]\$_DFFE_PP0P_.CLK)" {5e+07 0.125}
set "::so::activity(u_acc.sum\[2\]\$_DFFE_PP0P_.D)" {6e+07 0.5}
set "::so::activity(u_acc.sum\[2\]\$_DFFE_PP0P_.Q)" {1.5e+07 0.5}
set "::so::activity(u_acc.sum\[2\]\$_DFFE_PP0P_.RESET_B)" {400 0.9999}
set "::so::activity(u_acc.sum\[2\]\$_DFFE_PP0P_.SCD)" {0 0}
set "::so::activity(u_acc.sum\[2\]\$_DFFE_PP0P_.SCE)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        set key [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($key)]} { $setter $object {*}$::so::activity($key) }
    }
}
