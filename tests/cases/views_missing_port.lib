library (oam_stamper_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type (bits_512) {
    base_type : array;
    data_type : bit;
    bit_width : 512;
    bit_from : 511;
    bit_to : 0;
  }
  type (bits_64) {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
  }
  type (bits_36) {
    base_type : array;
    data_type : bit;
    bit_width : 36;
    bit_from : 35;
    bit_to : 0;
  }
  type (bits_32) {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type (bits_16) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type (bits_6) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
  }
  cell (oam_stamper) {
    pin (core_clk_out) {
      direction : output;
    }
    pin (core_rst_n) {
      direction : input;
    }
    bus (in0_data) {
      bus_type : bits_512;
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    bus (in0_empty) {
      bus_type : bits_6;
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    pin (in0_eop) {
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    bus (in0_meta) {
      bus_type : bits_64;
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    pin (in0_sop) {
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    pin (in0_valid) {
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    bus (in1_data) {
      bus_type : bits_512;
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    bus (in1_empty) {
      bus_type : bits_6;
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    pin (in1_eop) {
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    bus (in1_meta) {
      bus_type : bits_64;
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    pin (in1_sop) {
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    pin (in1_valid) {
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    bus (in2_data) {
      bus_type : bits_512;
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    bus (in2_empty) {
      bus_type : bits_6;
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    pin (in2_eop) {
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    bus (in2_meta) {
      bus_type : bits_64;
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    pin (in2_sop) {
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    pin (in2_valid) {
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    bus (in3_data) {
      bus_type : bits_512;
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    bus (in3_empty) {
      bus_type : bits_6;
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    pin (in3_eop) {
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    bus (in3_meta) {
      bus_type : bits_64;
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    pin (in3_sop) {
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    pin (in3_valid) {
      direction : input;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
      }
    }
    bus (out0_data) {
      bus_type : bits_512;
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    bus (out0_empty) {
      bus_type : bits_6;
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    pin (out0_eop) {
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    pin (out0_err) {
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    bus (out0_meta) {
      bus_type : bits_64;
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    pin (out0_sop) {
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    pin (out0_valid) {
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    bus (out1_data) {
      bus_type : bits_512;
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    bus (out1_empty) {
      bus_type : bits_6;
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    pin (out1_eop) {
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    pin (out1_err) {
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    bus (out1_meta) {
      bus_type : bits_64;
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    pin (out1_sop) {
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    pin (out1_valid) {
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    bus (out2_data) {
      bus_type : bits_512;
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    bus (out2_empty) {
      bus_type : bits_6;
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    pin (out2_eop) {
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    bus (out2_meta) {
      bus_type : bits_64;
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    pin (out2_sop) {
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    pin (out2_valid) {
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    bus (out3_data) {
      bus_type : bits_512;
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    bus (out3_empty) {
      bus_type : bits_6;
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    pin (out3_eop) {
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    pin (out3_err) {
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    bus (out3_meta) {
      bus_type : bits_64;
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    pin (out3_sop) {
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    pin (out3_valid) {
      direction : output;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
      }
    }
    pin (ref_clk) {
      direction : input;
      clock : true;
    }
    pin (reg_ack) {
      direction : output;
    }
    bus (reg_addr) {
      bus_type : bits_16;
      direction : input;
    }
    pin (reg_clk) {
      direction : input;
      clock : true;
    }
    bus (reg_rdata) {
      bus_type : bits_32;
      direction : output;
    }
    pin (reg_req) {
      direction : input;
    }
    pin (reg_rst_n) {
      direction : input;
    }
    bus (reg_wdata) {
      bus_type : bits_32;
      direction : input;
    }
    pin (reg_we) {
      direction : input;
    }
    pin (scan_clk) {
      direction : input;
      clock : true;
    }
    pin (scan_en) {
      direction : input;
    }
    bus (scan_in) {
      bus_type : bits_36;
      direction : input;
    }
    pin (scan_mode) {
      direction : input;
    }
    bus (scan_out) {
      bus_type : bits_36;
      direction : output;
    }
  }
}
