library (ecf_pll_slow_1p08V_125C) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_temperature : 125;
  nom_voltage : 1.08;
  operating_conditions (slow_1p08V_125C) {
    process : 1;
    temperature : 125;
    voltage : 1.08;
  }
  default_operating_conditions : slow_1p08V_125C;
  voltage_map (VDDA, 1.2);
  voltage_map (VSS, 0.0);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1;
  default_max_transition : 1.0;
  default_input_pin_cap : 0.005;
  default_output_pin_cap : 0.0;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;
  default_leakage_power_density : 0;
  type (bus_4) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }
  type (bus_5) {
    base_type : array;
    data_type : bit;
    bit_width : 5;
    bit_from : 4;
    bit_to : 0;
    downto : true;
  }
  type (bus_8) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  cell (ecf_pll) {
    area : 25600;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    /* The 4 mA DC draw of the analog supply, 4.8 mW at 1.2 V, stands here as leakage on VDDA. */
    cell_leakage_power : 4800;
    leakage_power () {
      value : 4800;
      related_pg_pin : VDDA;
    }
    pg_pin (VDDA) {
      pg_type : primary_power;
      voltage_name : VDDA;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }
    pin (REF_CLK) {
      direction : input;
      clock : true;
      capacitance : 0.005;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
    pin (RESET) {
      direction : input;
      capacitance : 0.005;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "REF_CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.2");
        }
        fall_constraint (scalar) {
          values ("0.2");
        }
      }
      timing () {
        related_pin : "REF_CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.2");
        }
        fall_constraint (scalar) {
          values ("0.2");
        }
      }
    }
    bus (REF_DIV) {
      bus_type : bus_5;
      direction : input;
      capacitance : 0.005;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "REF_CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.2");
        }
        fall_constraint (scalar) {
          values ("0.2");
        }
      }
      timing () {
        related_pin : "REF_CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.2");
        }
        fall_constraint (scalar) {
          values ("0.2");
        }
      }
    }
    bus (FB_DIV) {
      bus_type : bus_8;
      direction : input;
      capacitance : 0.005;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "REF_CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.2");
        }
        fall_constraint (scalar) {
          values ("0.2");
        }
      }
      timing () {
        related_pin : "REF_CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.2");
        }
        fall_constraint (scalar) {
          values ("0.2");
        }
      }
    }
    bus (POST_DIV) {
      bus_type : bus_4;
      direction : input;
      capacitance : 0.005;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "REF_CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.2");
        }
        fall_constraint (scalar) {
          values ("0.2");
        }
      }
      timing () {
        related_pin : "REF_CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.2");
        }
        fall_constraint (scalar) {
          values ("0.2");
        }
      }
    }
    pin (CLK_OUT) {
      direction : output;
      /* No arc: the constraints create core_clk on this pin. */
      max_capacitance : 0.1;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
    pin (LOCK) {
      direction : output;
      /* No arc: LOCK is asynchronous and is synchronized where it is used. */
      max_capacitance : 0.1;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
  }
}
