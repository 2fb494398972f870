Metal-only change of release 1.3
================================

Release 1.3 is release 1.2's finished database (build/route/6_final.odb) with the change of function of
:doc:`../doc/plan` (Release 1.3 change) made on its spare cells in Metal1 to TopMetal1 and their vias.
`make metal-eco` runs flow/metal_eco.tcl, which reads the change as data from flow/metal_change.tcl, and
writes build/metal (6_final.odb, .def, .v, .gds, .sdc and metal_change.spares, the list of used spares).

The change
----------

Each line of flow/metal_change.tcl is one spare: its kind, the new net that its output drives, its inputs
and, where it replaces a register's input, the pins that it takes over. The stage looks each reference up in
the unchanged database and takes the free spare of the kind nearest to the cells that the line joins.

.. list-table:: Spares by change and kind
   :header-rows: 1

   * - change
     - NAND2
     - NOR2
     - inverter
     - OAI21
     - MUX2
     - flip-flop
     - total
   * - unlisted address, ERROR response
     - 4
     - 1
     - 5
     - 1
     - 3
     - 0
     - 14
   * - STATUS.ERR, set, clear and read
     - 3
     - 1
     - 1
     - 1
     - 1
     - 1
     - 8
   * - lane 0 kept out after a failed BIST
     - 2
     - 3
     - 1
     - 0
     - 0
     - 0
     - 6
   * - lane 1 kept out after a failed BIST
     - 2
     - 3
     - 1
     - 0
     - 0
     - 0
     - 6
   * - total
     - 11
     - 8
     - 8
     - 2
     - 4
     - 1
     - 34

The AHB-Lite slave's bus state is one-hot, with BUS_IDLE stored inverted because the scan flip-flop
sg13g2_sdfrbpq_1 has no set. The override for an unlisted address therefore sets BUS_ERROR's bit, clears
the other three, sets the stored-inverted idle bit through a MUX2 with a tie-high input, and does the same on
hresp and hreadyout. The lanes' rule needs no register, since the loader's rotation flag and the lane's
rotation_left already store !in_rotation; one NAND2 a lane replaces the BUSY OR's drive of the wire buffer
chain that feeds both.

Bring-up
--------

- The first RTL of the change set the unlisted-address override inside the bus state machine's case. The
  equivalence check compares next states over every state of a one-hot register, reachable or not, and
  that form gave a different next state than release 1.2's logic plus a small override in states that the
  machine never reaches (hrdata[2], hreadyout, hresp and u_ahb.state[0]). The RTL now applies the override
  after the case statement (rtl/ahb_regs.sv), which is the structure that the spares build, and gives the
  same function in every reachable state.
- The router joins SRAM pins and ports, which lie off its grid, with short jogs that it cannot read back
  from a database (DRT-1010, non-orthogonal wire). The stage destroys the wires of those nets and routes
  them again with the nets that the change touches.
- The first placements of the lanes' gates took the spares nearest to the five BIST_FAIL flip-flops of
  each lane, far from the read mux that every FAIL net already reaches. The long new branches broke the
  antenna rule on the FAIL nets, and with no diode to add the gates were moved next to the lane's BUSY OR
  (-near in the data), beside that read mux.
- Nets whose pins do not change are not routed again by the incremental global router, so an antenna
  round that only destroyed a net's wire got the same guides, the same route and the same violation. Each
  round now takes one pin of every violating net off and puts it back, and steers the net by the layer on
  which it breaks the rule (flow/metal_antennas.tcl). A gate that sees a long run on Metal4 or above is
  joined to its driver only through a higher layer, so that net is kept below Metal4. A gate that sees
  a long Metal2 or Metal3 run gets the opposite treatment, and a net that still fails after one way is tried
  the other way.
- repair_antennas -jumper_only after the incremental global route left the design with 161,958 router
  violations in one trial and is not used.
- The detailed router's result depends on its thread count, so the stage is run at the flow's
  ROUTE_THREADS of 12 only.
