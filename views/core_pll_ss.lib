/* Core PLL, abstract timing view at the kit's SS corner */
library (core_pll_ss) {
  technology (cmos);
  delay_model : table_lookup;
  capacitive_load_unit (1, ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (AVDD, 0.63);
  voltage_map (VSS, 0);
  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  lu_table_template (pll_delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("0.72, 46.08");
  }
  type (pll_cfg_12) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }
  cell (core_pll) {
    area : 396;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    pg_pin (AVDD) {
      voltage_name : AVDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (REFCLK) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      related_power_pin : AVDD;
      related_ground_pin : VSS;
      min_pulse_width_high : 2000;
      min_pulse_width_low : 2000;
    }
    pin (RST) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : AVDD;
      related_ground_pin : VSS;
    }
    bus (CFG) {
      bus_type : pll_cfg_12;
      direction : input;
      capacitance : 0.6;
      related_power_pin : AVDD;
      related_ground_pin : VSS;
    }
    pin (CLKOUT) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : AVDD;
      related_ground_pin : VSS;
    }
    pin (LOCK) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : AVDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "REFCLK";
        timing_type : rising_edge;
        cell_rise (pll_delay_2x2) {
          values ( \
            "121.5, 202.5", \
            "148.5, 229.5");
        }
        cell_fall (pll_delay_2x2) {
          values ( \
            "121.5, 202.5", \
            "148.5, 229.5");
        }
        rise_transition (pll_delay_2x2) {
          values ( \
            "16.2, 128.2", \
            "18.9, 132.3");
        }
        fall_transition (pll_delay_2x2) {
          values ( \
            "16.2, 128.2", \
            "18.9, 132.3");
        }
      }
    }
  }
}
