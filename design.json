{
  "top": "gdynia_pa",
  "files": [
    "rtl/gpa_pkg.sv",
    "rtl/gpa_sync.sv",
    "rtl/gpa_reset_sync.sv",
    "rtl/gpa_clkgate.sv",
    "rtl/gpa_bank.sv",
    "rtl/gpa_twtable.sv",
    "rtl/gpa_rowbuf.sv",
    "rtl/gpa_mulmod.sv",
    "rtl/gpa_powers.sv",
    "rtl/gpa_facgen.sv",
    "rtl/gpa_twiddle.sv",
    "rtl/gpa_lane.sv",
    "rtl/gpa_strip.sv",
    "rtl/gpa_seq.sv",
    "rtl/gpa_addrgen.sv",
    "rtl/gpa_axi_read.sv",
    "rtl/gpa_axi_write.sv",
    "rtl/gpa_bitexpand.sv",
    "rtl/gpa_cornerturn.sv",
    "rtl/gpa_packer.sv",
    "rtl/gpa_stream.sv",
    "rtl/gpa_regs.sv",
    "rtl/gpa_link.sv",
    "rtl/gpa_passthru.sv",
    "rtl/gdynia_pa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gpa_tb",
    "files": [
      "tb/gpa_tb_pkg.sv",
      "tb/gpa_axi_memory.sv",
      "tb/gpa_ahb_host.sv",
      "tb/gpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=resets_random",
      "+test=axi_errors",
      "+test=axi_backpressure",
      "+test=r_extremes",
      "+test=k128",
      "+test=k256",
      "+test=first_pass"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gpa_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/gdynia_pa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block4k_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High-speed Implementation of FFT-based Privacy Amplification on FPGA in Quantum Key Distribution"
    ]
  }
}
