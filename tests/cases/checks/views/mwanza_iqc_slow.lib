/* Bad input of checks/views.py, written by hand: tone_req is 0.5 ns slower than flat timing gives. */
library (mwanza_iqc_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, pF);
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;

  cell (mwanza_iqc) {
    pin (clk_dsp) {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    pin (clk_ring) {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    pin (clk_scan) {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    pin (rst_dsp_n) {
      direction : input;
      capacitance : 0.01;
    }
    pin (rst_ring_n) {
      direction : input;
      capacitance : 0.01;
    }
    pin (test_mode) {
      direction : input;
      capacitance : 0.01;
    }
    pin (scan_en) {
      direction : input;
      capacitance : 0.01;
    }
    pin (tone_ack) {
      direction : input;
      capacitance : 0.005;
      timing () {
        related_pin : "clk_dsp";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("-0.632");
        }
        fall_constraint (scalar) {
          values ("-0.632");
        }
      }
    }
    pin (tone_req) {
      direction : output;
      timing () {
        related_pin : "clk_dsp";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("1.932");
        }
        cell_fall (scalar) {
          values ("1.932");
        }
        rise_transition (scalar) {
          values ("0.05");
        }
        fall_transition (scalar) {
          values ("0.05");
        }
      }
    }
  }
}
