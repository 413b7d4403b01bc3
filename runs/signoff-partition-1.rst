First whole sign-off run of the partition
=========================================

The sign-off command ran every check on the partition routed from commit
defa88c, in 30 minutes on eight cores; its configuration was that commit's,
without port entries. 23 checks passed, among them bench (13 runs), coverage, mutants, gatesim, equiv,
rtl, crossings, slack (setup +78.9 ps and hold +7.3 ps over both modes and
corners), routing, drc and lvs. Six failed:

::

   FAIL  structure    12 unread inputs not listed: rate_req_data[36] ... [47]
   FAIL  electrical   slew/func/SS: 11 pins over; worst rebuffer421/A 0.3698 ns (at most 0.32)
                      port_buffers: 11 ports meet logic with no buffer or pad between
   FAIL  clocks       slew/func/TT: 94.914 ps (at most 60); 60 of 6620 pins over
   FAIL  sdc          no [[timing.port]] gives input_ns, driver, load_ff ...
   FAIL  ir           drop/VDD: 0.77014 % (at most 0.4), 5.39 mV at u_snapshot_unit.u_incoming.u_macro
   ERROR record       runs/signoff.csv has no row for cabac_partition

Diagnosis and fixes:

- Bits 47 to 36 of a pricing beat are reserved and not stored; they are now
  listed as unread inputs with that reason.
- Repair did not run after global routing, and no port had its own buffer.
  The flow now buffers every port after the first placement and repairs
  slew after global routing.
- The clock tree had no slew aim; it now aims at 60 ps at the register pins.
- Every port now has a budget, driver and load in each mode in the sign-off
  configuration, and the clock ports a driver in the constraints.
- The drop sat on the two snapshot macros in the south corners, 5.4 mV
  against 1.3 mV at the worst standard cell. The core grid's M5 straps stop at
  the macros' halos, so the macros' M4 rails met the grid only at their ends.
  The macro grid now has M5 straps of its own over each macro, joined to the
  M4 rails and to the M6 straps.

The partition drew 40.6 mW in the workload run at the typical corner, twice
the plan's 20 mW, so the grid-only top run of ``ir-grid-1`` understates the
top's drop.
