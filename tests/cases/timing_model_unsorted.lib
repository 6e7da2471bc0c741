/* ------------------------------------------------------------------
   timing_model_unsorted.lib    Slow model arcs in edge address order
   ------------------------------------------------------------------ */

library (burnet_acq_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";

  cell ("burnet_acq") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.2440;
    }
    pin("fe_clk") {
      direction : input;
      clock : true;
      capacitance : 0.2440;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.2440;
      timing() {
        related_pin : "spi_sck";
        timing_type : setup_falling;
        rise_constraint(scalar) {
          values("1.29200");
        }
      }
      timing() {
        related_pin : "spi_sck";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("4.42100");
        }
        fall_constraint(scalar) {
          values("1.68100");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.54500");
        }
      }
      timing() {
        related_pin : "fe_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1.85400");
        }
      }
    }
    pin("spi_cs_n") {
      direction : input;
      capacitance : 0.2440;
      timing() {
        related_pin : "spi_sck";
        timing_type : hold_falling;
        fall_constraint(scalar) {
          values("-5.20900");
        }
      }
      timing() {
        related_pin : "spi_sck";
        timing_type : setup_falling;
        fall_constraint(scalar) {
          values("5.39400");
        }
      }
      timing() {
        related_pin : "spi_sck";
        timing_type : hold_rising;
        fall_constraint(scalar) {
          values("-5.30500");
        }
      }
      timing() {
        related_pin : "spi_sck";
        timing_type : setup_rising;
        fall_constraint(scalar) {
          values("8.52400");
        }
      }
    }
    pin("spi_mosi") {
      direction : input;
      capacitance : 0.2440;
      timing() {
        related_pin : "spi_sck";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("7.71300");
        }
        fall_constraint(scalar) {
          values("9.22500");
        }
      }
      timing() {
        related_pin : "spi_sck";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-6.06900");
        }
        fall_constraint(scalar) {
          values("-7.50800");
        }
      }
    }
    pin("spi_sck") {
      direction : input;
      clock : true;
      capacitance : 0.2440;
    }
  }
}
