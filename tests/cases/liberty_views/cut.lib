library (rap_port_FF) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_23) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,311.72");
    index_2("0,5,10,20,40,80,160,319.882");
  }
  lu_table_template(template_25) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,311.72");
    index_2("0.1585,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_26) {
    variable_1 : total_output_net_capacitance;
    index_1("0.1585,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_27) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,311.72");
    index_2("0.1585,2.88,5.76,23.04,46.08,92.16");
  }

  cell ("rap_port") {
    area : 3835.327;
    pin("mesh_req_valid") {
      direction : input;
      capacitance : 0.6091;
      rise_capacitance : 0.609082;
      rise_capacitance_range (0.469397, 0.609082);
      fall_capacitance : 0.608957;
      fall_capacitance_range (0.463367, 0.608957);
      max_transition : 319.88171;
      timing() {
        related_pin : "clk_px";
        timing_type : hold_rising;
        rise_constraint(template_23) {
 values("72.02,70.29,68.55,65.08,58.53,48.2,33.75,13.18",\
 "73.97,72.23,70.49,67.03,60.47,50.14,35.69,15.13",\
 "75.96,74.22,72.48,69.02,62.46,52.13,37.68,17.12",\
 "79.74,78,76.26,72.8,66.24,55.91,41.46,20.89",\
 "86.63,84.9,83.16,79.7,73.14,62.81,48.36,27.79",\
 "98.05,96.31,94.57,91.11,84.55,74.22,59.77,39.2",\
 "114.56,112.82,111.09,107.62,101.07,90.74,76.28,55.72",\
 "137.29,135.55,133.82,130.35,123.8,113.47,99.01,78.45");
        }
        fall_constraint(template_23) {
 values("41.84,40.27,38.69,35.26,28.54,16.85,1.06,-19.83",\
 "43.78,42.21,40.64,37.2,30.49,18.79,3,-17.89",\
 "45.77,44.2,42.63,39.19,32.48,20.78,4.99,-15.9",\
 "49.55,47.98,46.41,42.97,36.25,24.56,8.77,-12.12",\
 "56.45,54.88,53.31,49.87,43.15,31.46,15.67,-5.22",\
 "67.86,66.29,64.72,61.28,54.56,42.87,27.08,6.19",\
 "84.38,82.8,81.23,77.8,71.08,59.39,43.59,22.7",\
 "107.1,105.53,103.96,100.53,93.81,82.11,66.32,45.43");
        }
      }
      timing() {
        related_pin : "clk_px";
        timing_type : setup_rising;
        rise_constraint(template_23) {
 values("189.81,191.77,193.73,197.52,204.71,216.13,232.19,254.7",\
 "188.08,190.04,192,195.79,202.97,214.4,230.45,252.96",\
 "186.28,188.24,190.2,193.99,201.17,212.6,228.65,251.16",\
 "182.83,184.79,186.75,190.54,197.73,209.15,225.21,247.72",\
 "176.52,178.48,180.44,184.23,191.42,202.84,218.89,241.41",\
 "166.12,168.08,170.04,173.83,181.02,192.44,208.5,231.01",\
 "151.16,153.12,155.08,158.87,166.06,177.48,193.54,216.05",\
 "130.67,132.63,134.59,138.38,145.56,156.99,173.04,195.55");
        }
        fall_constraint(template_23) {
 values("203.99,205.73,207.47,211.28,218.62,231.61,249.28,272.59",\
 "202.25,203.99,205.74,209.55,216.89,229.88,247.55,270.86",\
 "200.45,202.2,203.94,207.75,215.09,228.08,245.75,269.06",\
 "197.01,198.75,200.5,204.31,211.65,224.64,242.3,265.62",\
 "190.69,192.44,194.18,197.99,205.33,218.32,235.99,259.3",\
 "180.3,182.04,183.78,187.59,194.94,207.93,225.59,248.91",\
 "165.34,167.08,168.82,172.64,179.98,192.97,210.63,233.95",\
 "144.84,146.58,148.33,152.14,159.48,172.47,190.13,213.45");
        }
      }
    }
    pin("mesh_rsp_valid") {
      direction : output;
      capacitance : 0.1585;
      rise_capacitance : 0.158464;
