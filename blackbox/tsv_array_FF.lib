/* Written by blackbox/write_views.py from the quadrant's LEF and port budgets; do not edit. */
library (tsv_array_FF) {
  comment : "Port budgets of the quadrant, no silicon timing.";
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  output_threshold_pct_rise : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  input_threshold_pct_fall : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  type (tsv_col_addr) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (tsv_col_bank) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }
  type (tsv_col_beats) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (tsv_rdata) {
    base_type : array;
    data_type : bit;
    bit_width : 144;
    bit_from : 143;
    bit_to : 0;
    downto : true;
  }
  type (tsv_row_addr) {
    base_type : array;
    data_type : bit;
    bit_width : 18;
    bit_from : 17;
    bit_to : 0;
    downto : true;
  }
  type (tsv_row_bank) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }
  type (tsv_wdata) {
    base_type : array;
    data_type : bit;
    bit_width : 144;
    bit_from : 143;
    bit_to : 0;
    downto : true;
  }
  cell (tsv_array) {
    area : 2014.2;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;
    pin (tsv_ck) {
      direction : input;
      clock : true;
      capacitance : 5.0;
    }
    bus (tsv_col_addr) {
      bus_type : tsv_col_addr;
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "tsv_ck";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("560"); }
        fall_constraint (scalar) { values ("560"); }
      }
      timing () {
        related_pin : "tsv_ck";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
    bus (tsv_col_bank) {
      bus_type : tsv_col_bank;
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "tsv_ck";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("560"); }
        fall_constraint (scalar) { values ("560"); }
      }
      timing () {
        related_pin : "tsv_ck";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
    bus (tsv_col_beats) {
      bus_type : tsv_col_beats;
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "tsv_ck";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("560"); }
        fall_constraint (scalar) { values ("560"); }
      }
      timing () {
        related_pin : "tsv_ck";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
    pin (tsv_col_rd) {
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "tsv_ck";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("560"); }
        fall_constraint (scalar) { values ("560"); }
      }
      timing () {
        related_pin : "tsv_ck";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
    pin (tsv_col_wr) {
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "tsv_ck";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("560"); }
        fall_constraint (scalar) { values ("560"); }
      }
      timing () {
        related_pin : "tsv_ck";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
    bus (tsv_rdata) {
      bus_type : tsv_rdata;
      direction : output;
      timing () {
        related_pin : "tsv_ck";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("720"); }
        cell_fall (scalar) { values ("720"); }
        rise_transition (scalar) { values ("12.98"); }
        fall_transition (scalar) { values ("12.01"); }
      }
      timing () {
        related_pin : "tsv_ck";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) { values ("0"); }
        cell_fall (scalar) { values ("0"); }
        rise_transition (scalar) { values ("12.98"); }
        fall_transition (scalar) { values ("12.01"); }
      }
    }
    pin (tsv_rdata_valid) {
      direction : output;
      timing () {
        related_pin : "tsv_ck";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("720"); }
        cell_fall (scalar) { values ("720"); }
        rise_transition (scalar) { values ("12.98"); }
        fall_transition (scalar) { values ("12.01"); }
      }
      timing () {
        related_pin : "tsv_ck";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) { values ("0"); }
        cell_fall (scalar) { values ("0"); }
        rise_transition (scalar) { values ("12.98"); }
        fall_transition (scalar) { values ("12.01"); }
      }
    }
    pin (tsv_row_act) {
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "tsv_ck";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("560"); }
        fall_constraint (scalar) { values ("560"); }
      }
      timing () {
        related_pin : "tsv_ck";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
    bus (tsv_row_addr) {
      bus_type : tsv_row_addr;
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "tsv_ck";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("560"); }
        fall_constraint (scalar) { values ("560"); }
      }
      timing () {
        related_pin : "tsv_ck";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
    bus (tsv_row_bank) {
      bus_type : tsv_row_bank;
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "tsv_ck";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("560"); }
        fall_constraint (scalar) { values ("560"); }
      }
      timing () {
        related_pin : "tsv_ck";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
    pin (tsv_row_pre) {
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "tsv_ck";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("560"); }
        fall_constraint (scalar) { values ("560"); }
      }
      timing () {
        related_pin : "tsv_ck";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
    pin (tsv_row_ref) {
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "tsv_ck";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("560"); }
        fall_constraint (scalar) { values ("560"); }
      }
      timing () {
        related_pin : "tsv_ck";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
    bus (tsv_wdata) {
      bus_type : tsv_wdata;
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "tsv_ck";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("560"); }
        fall_constraint (scalar) { values ("560"); }
      }
      timing () {
        related_pin : "tsv_ck";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
  }
}
