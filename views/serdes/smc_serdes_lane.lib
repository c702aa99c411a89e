/* SerDes lane, parallel side: interface timing view for chip integration.
   Written by hand from the specification's SerDes budgets (section Clocking): RX data changes 832 ps
   after the rising edge of rx_clk at the pin, and TX data must be at the pin 832 ps before the rising
   edge of tx_clk. The figures are budgets, not characterised delays, so they hold at every corner and
   take no derate. tx_data loads the block's output with the 4 fF that the block's SDC gives every output.
   Eight instances serve the eight lanes of smc_top. */
library (smc_serdes_lane) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.0;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.70;
  default_max_transition : 320;
  capacitive_load_unit (1, ff);

  type (bus64) {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
  }

  cell (smc_serdes_lane) {
    area : 0;
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;
    pin (rx_clk) {
      direction : output;
    }
    bus (rx_data) {
      bus_type : bus64;
      direction : output;
      timing () {
        related_pin : "rx_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("832"); }
        cell_fall (scalar) { values ("832"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    pin (tx_clk) {
      direction : output;
    }
    bus (tx_data) {
      bus_type : bus64;
      direction : input;
      capacitance : 4.0;
      timing () {
        related_pin : "tx_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("832"); }
        fall_constraint (scalar) { values ("832"); }
      }
      timing () {
        related_pin : "tx_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
  }
}
