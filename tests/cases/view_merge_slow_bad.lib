/* A two-pin timing model, written for the view merge's self-test */
library (merge_case) {
  delay_model                    : table_lookup;
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);
  cell ("merge_case") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
    }
    pin("d") {
      direction : input;
      capacitance : 0.5000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.0");
        }
        fall_constraint(scalar) {
          values("2.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-124.0");
        }
        fall_constraint(scalar) {
          values("-123.0");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("47.0");
        }
      }
    }
  }
}
