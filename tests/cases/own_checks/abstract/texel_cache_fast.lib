/* The view of a reduced texel_cache at the fast corner, with the ports of interface.rst, written by hand in the form of write_timing_model; timing_fast.txt holds the same arcs, and timing_fast_limit.txt those at the max_capacitance of each output */
library (texel_cache) {
  comment : "arcs through the SRAM macros rest on their typical-only views and are estimates";
  delay_model                    : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  nom_process                    : 1.0;
  nom_temperature                : 0.0;
  nom_voltage                    : 0.77;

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
          values("135.51450");
        }
        cell_fall(scalar) {
          values("146.83900");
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
          values("122.63350");
        }
        fall_constraint(scalar) {
          values("124.98750");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-100.30350");
        }
        fall_constraint(scalar) {
          values("-99.81950");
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
          values("348.13900,350.49850,354.73900,362.89000,379.01600,411.22950,475.64000");
        }
        cell_fall(template_1) {
          index_1("1.44000, 2.88000, 5.76000, 11.52000, 23.04000, 46.08000, 92.16000");
          values("352.00550,354.10100,357.56050,363.92400,376.26050,400.72450,449.70200");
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
          values("360.13900,362.49850,366.73900,374.89000,391.01600,423.22950,487.64000");
        }
        cell_fall(template_1) {
          index_1("1.44000, 2.88000, 5.76000, 11.52000, 23.04000, 46.08000, 92.16000");
          values("364.00550,366.10100,369.56050,375.92400,388.26050,412.72450,461.70200");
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
          values("355.63900,357.99850,362.23900,370.39000,386.51600,418.72950,483.14000");
        }
        cell_fall(template_1) {
          index_1("1.44000, 2.88000, 5.76000, 11.52000, 23.04000, 46.08000, 92.16000");
          values("359.50550,361.60100,365.06050,371.42400,383.76050,408.22450,457.20200");
        }
      }
    }
    }
  }

}
