/* Written by blackbox/write_views.py from the quadrant's LEF and port budgets; do not edit. */
library (link_phy_FF) {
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
  type (link_rx_credit) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (link_rx_data) {
    base_type : array;
    data_type : bit;
    bit_width : 256;
    bit_from : 255;
    bit_to : 0;
    downto : true;
  }
  type (link_rx_valid) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (link_tx_credit) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (link_tx_data) {
    base_type : array;
    data_type : bit;
    bit_width : 256;
    bit_from : 255;
    bit_to : 0;
    downto : true;
  }
  type (link_tx_valid) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  cell (link_phy) {
    area : 9040.0;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;
    pin (ck_link) {
      direction : output;
      clock : true;
    }
    bus (link_rx_credit) {
      bus_type : link_rx_credit;
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "ck_link";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("430"); }
        fall_constraint (scalar) { values ("430"); }
      }
      timing () {
        related_pin : "ck_link";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
    bus (link_rx_data) {
      bus_type : link_rx_data;
      direction : output;
      timing () {
        related_pin : "ck_link";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("430"); }
        cell_fall (scalar) { values ("430"); }
        rise_transition (scalar) { values ("12.98"); }
        fall_transition (scalar) { values ("12.01"); }
      }
      timing () {
        related_pin : "ck_link";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) { values ("0"); }
        cell_fall (scalar) { values ("0"); }
        rise_transition (scalar) { values ("12.98"); }
        fall_transition (scalar) { values ("12.01"); }
      }
    }
    pin (link_rx_ready) {
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "ck_link";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("430"); }
        fall_constraint (scalar) { values ("430"); }
      }
      timing () {
        related_pin : "ck_link";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
    bus (link_rx_valid) {
      bus_type : link_rx_valid;
      direction : output;
      timing () {
        related_pin : "ck_link";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("430"); }
        cell_fall (scalar) { values ("430"); }
        rise_transition (scalar) { values ("12.98"); }
        fall_transition (scalar) { values ("12.01"); }
      }
      timing () {
        related_pin : "ck_link";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) { values ("0"); }
        cell_fall (scalar) { values ("0"); }
        rise_transition (scalar) { values ("12.98"); }
        fall_transition (scalar) { values ("12.01"); }
      }
    }
    bus (link_tx_credit) {
      bus_type : link_tx_credit;
      direction : output;
      timing () {
        related_pin : "ck_link";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("430"); }
        cell_fall (scalar) { values ("430"); }
        rise_transition (scalar) { values ("12.98"); }
        fall_transition (scalar) { values ("12.01"); }
      }
      timing () {
        related_pin : "ck_link";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) { values ("0"); }
        cell_fall (scalar) { values ("0"); }
        rise_transition (scalar) { values ("12.98"); }
        fall_transition (scalar) { values ("12.01"); }
      }
    }
    bus (link_tx_data) {
      bus_type : link_tx_data;
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "ck_link";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("430"); }
        fall_constraint (scalar) { values ("430"); }
      }
      timing () {
        related_pin : "ck_link";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
    pin (link_tx_ready) {
      direction : output;
      timing () {
        related_pin : "ck_link";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("430"); }
        cell_fall (scalar) { values ("430"); }
        rise_transition (scalar) { values ("12.98"); }
        fall_transition (scalar) { values ("12.01"); }
      }
      timing () {
        related_pin : "ck_link";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) { values ("0"); }
        cell_fall (scalar) { values ("0"); }
        rise_transition (scalar) { values ("12.98"); }
        fall_transition (scalar) { values ("12.01"); }
      }
    }
    bus (link_tx_valid) {
      bus_type : link_tx_valid;
      direction : input;
      capacitance : 5.0;
      timing () {
        related_pin : "ck_link";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("430"); }
        fall_constraint (scalar) { values ("430"); }
      }
      timing () {
        related_pin : "ck_link";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
  }
}
