/* ========================================================================== */
/* cells.lib : the four cells of the failing case, pins and functions only    */
/* ========================================================================== */
library ("power_breakdown_case") {
    cell ("sky130_fd_sc_hd__buf_1") {
        pin ("A") {
            direction : "input";
            capacitance : 0.0017;
        }
        pin ("X") {
            direction : "output";
            function : "(A)";
        }
    }
    cell ("sky130_fd_sc_hd__clkbuf_1") {
        pin ("A") {
            direction : "input";
            capacitance : 0.0021;
        }
        pin ("X") {
            direction : "output";
            function : "(A)";
        }
    }
    cell ("sky130_fd_sc_hd__inv_1") {
        pin ("A") {
            direction : "input";
            capacitance : 0.0023;
        }
        pin ("Y") {
            direction : "output";
            function : "(!A)";
        }
    }
    cell ("sky130_fd_sc_hd__dfxtp_1") {
        ff ("IQ","IQ_N") {
            clocked_on : "CLK";
            next_state : "D";
        }
        pin ("CLK") {
            clock : "true";
            direction : "input";
            capacitance : 0.0018;
        }
        pin ("D") {
            direction : "input";
            capacitance : 0.0017;
        }
        pin ("Q") {
            direction : "output";
            function : "IQ";
        }
    }
}
