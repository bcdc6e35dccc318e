(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT \$gbuf\$clk/CLKO core.left.a_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk/CLKO core.left.b_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk/CLKO core.right.c_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk/CLKO core.right.d_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk/CLKO core.mid.fall_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk/CLKO core.right.e_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk2/CLKO core.other.x_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT core.left.a_TRELLIS_FF_Q/Q core.mid.n1_LUT4_Z/A (500:500:500) (500:500:500))
        (INTERCONNECT core.left.a_TRELLIS_FF_Q/Q core.mid.sum_CCU2C\$CCU2_COMB0/A (300:300:300) (300:300:300))
        (INTERCONNECT core.left.a_TRELLIS_FF_Q/Q core.other.x_TRELLIS_FF_Q/M (900:900:900) (900:900:900))
        (INTERCONNECT core.left.b_TRELLIS_FF_Q/Q core.mid.n1_LUT4_Z/B (600:600:600) (600:600:600))
        (INTERCONNECT core.left.b_TRELLIS_FF_Q/Q core.mid.fall_TRELLIS_FF_Q/DI (700:700:700) (700:700:700))
        (INTERCONNECT core.mid.n1_LUT4_Z/F core.mid.n2_LUT4_Z/C (800:800:800) (800:800:800))
        (INTERCONNECT core.mid.n1_LUT4_Z/F core.right.c_TRELLIS_FF_Q/LSR (1100:1100:1100) (1100:1100:1100))
        (INTERCONNECT core.mid.n2_LUT4_Z/F core.right.c_TRELLIS_FF_Q/DI (200:200:200) (200:200:200))
        (INTERCONNECT core.mid.sum_CCU2C\$CCU2_COMB0/FCO core.mid.sum_CCU2C\$CCU2_COMB1/FCI (0:0:0) (0:0:0))
        (INTERCONNECT core.mid.sum_CCU2C\$CCU2_COMB1/F core.right.d_TRELLIS_FF_Q/M (1000:1000:1000) (1000:1000:1000))
        (INTERCONNECT core.mid.fall_TRELLIS_FF_Q/Q core.mid.n3_LUT4_Z/A (500:500:500) (500:500:500))
        (INTERCONNECT core.mid.n3_LUT4_Z/F core.right.e_TRELLIS_FF_Q/DI (300:300:300) (300:300:300))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk)
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk2)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.left.a_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (400:400:400) (400:400:400))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.left.b_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (400:400:400) (400:400:400))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE core.mid.n1_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH B F (180:180:180) (180:180:180))
        (IOPATH A F (180:180:180) (180:180:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE core.mid.n2_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH C F (180:180:180) (180:180:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.right.c_TRELLIS_FF_Q)
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (220:220:220))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (220:220:220))
      (SETUPHOLD (posedge LSR) (posedge CLK) (290:290:290) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (290:290:290) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE core.mid.sum_CCU2C\$CCU2_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH A FCO (300:300:300) (300:300:300))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE core.mid.sum_CCU2C\$CCU2_COMB1)
    (DELAY
      (ABSOLUTE
        (IOPATH FCI F (250:250:250) (250:250:250))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.right.d_TRELLIS_FF_Q)
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (210:210:210))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (210:210:210))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.mid.fall_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (400:400:400) (400:400:400))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (negedge CLK) (0:0:0) (220:220:220))
      (SETUPHOLD (negedge DI) (negedge CLK) (0:0:0) (220:220:220))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE core.mid.n3_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (180:180:180) (180:180:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.right.e_TRELLIS_FF_Q)
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (220:220:220))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (220:220:220))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.other.x_TRELLIS_FF_Q)
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (210:210:210))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (210:210:210))
    )
    )
)
