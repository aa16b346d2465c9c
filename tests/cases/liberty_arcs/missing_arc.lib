library (arcs_missing) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(port_load) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000, 10.00000");
  }
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("ready") {
      direction : input;
      /* clk_half, at the clk_core edge on which it rises, multicycle 2 */
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("120.00000");
        }
      }
    }
    pin("VDD") {
      direction : input;
    }
    pin("VSS") {
      direction : input;
    }
    bus("data") {
      bus_type : data;
      direction : output;
    pin("data[1]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(port_load) {
          index_1("1.00000, 10.00000");
          values("400.00000, 430.00000");
        }
      }
    }
    pin("data[0]") {
      direction : output;
    }
    }
  }
}
