/* Pad cells for the equivalence check */

/* eqcheck reads the kit's pad Liberty as black boxes, so that a constant on
   a chip input never reaches the core. These cells give the pads their logic
   function alone. */

library (eqcheck_pads) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, pf);

  cell (sg13g2_IOPadIn) {
    area : 0;
    pin (pad) {
      direction : input;
    }
    pin (p2c) {
      direction : output;
      function : "pad";
    }
  }

  cell (sg13g2_IOPadOut16mA) {
    area : 0;
    pin (c2p) {
      direction : input;
    }
    pin (pad) {
      direction : output;
      function : "c2p";
    }
  }

  cell (sg13g2_IOPadVdd) {
    area : 0;
  }

  cell (sg13g2_IOPadVss) {
    area : 0;
  }

  cell (sg13g2_IOPadIOVdd) {
    area : 0;
  }

  cell (sg13g2_IOPadIOVss) {
    area : 0;
  }
}
