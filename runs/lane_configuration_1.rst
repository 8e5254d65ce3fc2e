Lane configuration paths, first run
===================================

The flat timing of run ``top_eco_4`` failed setup at the slow corner by up
to 78.2 ps at 12 endpoints, ten of them the lanes' ``spot_input`` and
``last_step_input`` registers in ``u_lane1`` and ``u_lane3``::

    u_lane3/spot_input[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1407.72 1485.89  -78.17 (VIOLATED)
    u_lane1/spot_input[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1408.27 1486.02  -77.75 (VIOLATED)
    u_lane3/last_step_input[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1414.97 1458.27  -43.31 (VIOLATED)

Diagnosis
---------

Each of these paths starts at the register file's start spot or last step
register beside the west lanes and crosses the surface to an east lane. On
the top's own view of the path, the net from ``place5446`` (``BUFx5``) to
``u_lane1/cfg_spot[31]`` alone carries 430.7 ps of wire delay. Sign-off of
the top passes these paths, since the lane's timing view ends them at its pin
and has no slew limit there (see run ``partition_slew_1``).

The two registers are configuration. The register file changes them only by
a register write and refuses that write while a run is busy
(``mcs_top_register_file.v``, ``locked``). The write and the start of a run
are two register accesses, each with its own decode cycle and acknowledge, so
``lane_start`` cannot rise at the edge that changes the registers or at the
edge after it. Each lane registers the values every cycle but uses them only
once its registered start is high. The paths can therefore take two cycles.

Fix
---

- The top's SDC gives the paths through the lanes' ``cfg_spot`` and
  ``cfg_last_step`` pins two cycles for setup and keeps their hold check at
  the launch edge (``14fb0ba``). The first form named the registers with
  ``-from``. The floorplan stage's repair resized them, and the SDC written
  after it had an empty ``-from`` that the next stage could not read
  (``STA-0562``), so the exceptions now name the pins alone. Only those
  registers drive the pins.
- ``tests/formal/lane_configuration.sv`` proves on the register file, by
  k-induction in SymbiYosys with Yices (``make formal``), that the registers
  change only while ``busy`` is low and that ``lane_start`` is low at the
  edge of a change and the edge after it. The clock gates keep their latch
  model, so the proof runs with ``multiclock on``. It took under a second.
- ``make formal-selftest`` runs the same proof on two faulty copies of the
  register file. Both fail, as they should::

      formal: fault unlocked, proof fail
      formal: fault early, proof fail

  A first form of the harness read ``busy`` by a hierarchical name, which
  Yosys left as an undriven wire. The proof then failed on a trace in which
  that free wire rose, and, written another way, passed with the
  ``unlocked`` fault. The script now connects the name after flattening.
- The top bench (``tests/top/top_tb.v``) counts every edge at which the
  values change while a lane reports busy, and every start within two edges
  of a change, and requires none with at least one change. It passes on the
  RTL (51 passed, 0 failed, 3 changes). With the start pulse also raised by a
  start spot write, the check failed together with 14 others, as it should.

Figures
-------

``make flat-timing`` on run ``top_eco_4``'s layout, timed again with the new
SDC (func mode):

=========================================  ================  ================
Figure                                     before            after
=========================================  ================  ================
setup, slow                                -78.2 ps (12)     -25.4 ps (4)
hold, slow / fast                          +28.4 / +6.2 ps   +28.4 / +6.2 ps
setup, fast                                +115.9 ps         +115.9 ps
=========================================  ================  ================

The four endpoints left are ``scan_out[3]`` (-25.4 ps) and ``scan_out[15]``
(-20.7 ps), whose half period budget in the functional mode the lanes' last
scan flops miss through the lane and the top, ``sram_address[2]`` (-11.4 ps,
the top's own miss), and one surface path at -0.36 ps. The flat slew count
in the same runs was 104 pins at the slow corner and 63 at the fast one
(99 and 61 before). The new SDC also holds the top's pins to 320 ps, which
the flat check counts as well.

The layout was not built with the exceptions. They take part in the top's
build from ``14fb0ba`` on (run ``clean_checkout_2``).
