/* The view of a reduced texel_cache at the typical corner, with the ports of interface.rst, written by hand in the form of write_timing_model; timing_typical.txt holds the same arcs, and timing_typical_limit.txt those at the max_capacitance of each output */
library (texel_cache) {
  comment : "arcs through the SRAM macros rest on their typical-only views and are estimates";
  delay_model                    : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  nom_process                    : 1.0;
  nom_temperature                : 25.0;
  nom_voltage                    : 0.70;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000, 2.88000, 5.76000, 11.52000, 23.04000, 46.08000, 92.16000");
  }
  type ("l2_req_id") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("texel_cache") {
    area : 48213.000 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 3.0124;
      max_transition : 320.00000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("172.47300");
        }
        cell_fall(scalar) {
          values("186.88600");
        }
      }
    }
    pin("req_valid") {
      direction : input;
      capacitance : 1.5126;
      max_transition : 320.00000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("156.07900");
        }
        fall_constraint(scalar) {
          values("159.07500");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-127.65900");
        }
        fall_constraint(scalar) {
          values("-127.04300");
        }
      }
    }
    pin("tex_valid") {
      direction : output;
      capacitance : 0.0000;
      max_capacitance : 30.00000;
      max_transition : 320.00000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000, 2.88000, 5.76000, 11.52000, 23.04000, 46.08000, 92.16000");
          values("443.08600,446.08900,451.48600,461.86000,482.38400,523.38300,605.36000");
        }
        cell_fall(template_1) {
          index_1("1.44000, 2.88000, 5.76000, 11.52000, 23.04000, 46.08000, 92.16000");
          values("448.00700,450.67400,455.07700,463.17600,478.87700,510.01300,572.34800");
        }
      }
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
    bus("l2_req_id") {
      bus_type : l2_req_id;
      direction : output;
      capacitance : 0.0000;
    pin("l2_req_id[1]") {
      direction : output;
      capacitance : 0.0000;
      max_capacitance : 30.00000;
      max_transition : 320.00000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000, 2.88000, 5.76000, 11.52000, 23.04000, 46.08000, 92.16000");
          values("455.08600,458.08900,463.48600,473.86000,494.38400,535.38300,617.36000");
        }
        cell_fall(template_1) {
          index_1("1.44000, 2.88000, 5.76000, 11.52000, 23.04000, 46.08000, 92.16000");
          values("460.00700,462.67400,467.07700,475.17600,490.87700,522.01300,584.34800");
        }
      }
    }
    pin("l2_req_id[0]") {
      direction : output;
      capacitance : 0.0000;
      max_capacitance : 30.00000;
      max_transition : 320.00000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000, 2.88000, 5.76000, 11.52000, 23.04000, 46.08000, 92.16000");
          values("450.58600,453.58900,458.98600,469.36000,489.88400,530.88300,612.86000");
        }
        cell_fall(template_1) {
          index_1("1.44000, 2.88000, 5.76000, 11.52000, 23.04000, 46.08000, 92.16000");
          values("455.50700,458.17400,462.57700,470.67600,486.37700,517.51300,579.84800");
        }
      }
    }
    }
  }

}
