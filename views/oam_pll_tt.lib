library (oam_pll_TT) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  voltage_map (VDDPLL, 0.7);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;

  type (oam_pll_cfg) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  cell (oam_pll) {
    area : 625;
    is_macro_cell : true;
    cell_leakage_power : 4000;
    pg_pin (VDDPLL) {
      voltage_name : VDDPLL;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    leakage_power () {
      related_pg_pin : VDDPLL;
      value : 4000;
    }
    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }
    pin (enable) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }
    bus (cfg) {
      bus_type : oam_pll_cfg;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }
    pin (clk_out) {
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }
    pin (lock) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("60");
        }
        cell_fall (scalar) {
          values ("60");
        }
        rise_transition (scalar) {
          values ("25");
        }
        fall_transition (scalar) {
          values ("25");
        }
      }
    }
  }
}
