/* ============================================================================
 * heze_sqm.ss_100C_1v60.lib
 * Slow model with a pin turned round and a port missing
 * ============================================================================ */
library (heze_sqm_ss_100C_1v60) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1v";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 1.60;
  operating_conditions (ss_100C_1v60) {
    process     : 1.0;
    voltage     : 1.60;
    temperature : 100.0;
  }
  default_operating_conditions : ss_100C_1v60;
  voltage_map (VPWR, 1.60);
  voltage_map (VGND, 0.0);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00050, 0.01000, 0.10000");
  }
  cell ("heze_sqm") {
    area : 5000.0;
    is_macro_cell : true;
    pg_pin("VGND") {
      voltage_name : VGND;
      pg_type : primary_ground;
    }
    pg_pin("VPWR") {
      voltage_name : VPWR;
      pg_type : primary_power;
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0050;
    }
    pin("pclk") {
      direction : input;
      clock : true;
      capacitance : 0.0030;
    }
    pin("d[0]") {
      direction : input;
      capacitance : 0.0020;
    }
    pin("d[1]") {
      direction : output;
      capacitance : 0.0020;
    }
    pin("q") {
      direction : output;
      capacitance : 0.0010;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00050, 0.01000, 0.10000");
          values("2.10, 2.30, 3.40");
        }
      }
    }
  }
}
