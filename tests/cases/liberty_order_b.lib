/* own test input for the arc sorter of the timing models: one model, its arcs in two orders */
library (order_test) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  cell ("order_test") {
    area : 100.000
    pin("clk") {
      direction : input;
      capacitance : 0.0100;
      clock : true;
    }
    pin("d") {
      direction : input;
      capacitance : 0.0100;
      timing() {
        related_pin : "clk";
        timing_type : setup_falling;
        rise_constraint(scalar) {
          values("0.30000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.50000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-0.20000");
        }
      }
    }
  }
}
