library ("kit_case_no_mux4") {
    delay_model : "table_lookup";
    time_unit : "1ns";
    cell ("sky130_fd_sc_hd__mux2_1") {
        area : 11.3;
        pin ("X") {
            direction : "output";
            function : "(A0&!S) | (A1&S)";
        }
    }
    cell ("sky130_fd_sc_hd__a2111oi_1") {
        area : 8.8;
        pin ("Y") {
            direction : "output";
            function : "(!A1&!B1&!C1&!D1) | (!A2&!B1&!C1&!D1)";
        }
    }
    cell ("sky130_fd_sc_hd__o2111ai_1") {
        area : 8.8;
        pin ("Y") {
            direction : "output";
            function : "(!A1&!A2) | (!B1) | (!C1) | (!D1)";
        }
    }
    cell ("sky130_fd_sc_hd__dlygate4sd1_1") {
        area : 8.8;
        pin ("X") {
            direction : "output";
            function : "(A)";
        }
    }
    cell ("sky130_fd_sc_hd__dlymetal6s2s_1") {
        area : 12.5;
        pin ("X") {
            direction : "output";
            function : "(A)";
        }
    }
    cell ("sky130_fd_sc_hd__clkdlybuf4s15_1") {
        area : 10.0;
        pin ("X") {
            direction : "output";
            function : "(A)";
        }
    }
}
