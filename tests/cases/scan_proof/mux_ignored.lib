library (mux_ignored) {
  cell ("sky130_fd_sc_hd__sdfxtp_1") {
    ff ("IQ","IQ_N") {
      clocked_on : "CLK";
      next_state : "(D&!SCE) | (SCD&SCE) | (D&SCE&!SCD)";
    }
  }
}
