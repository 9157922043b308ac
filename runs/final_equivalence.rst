Equivalence of the released routed netlists with their RTL
==========================================================

Sign-off proves the routed netlist of a layout equal to its synthesized netlist (its equiv check), and
its rtl check matches 1,804 of 25,962 compare points with the RTL over random cycles, which is no
proof. CI proves the RTL equal to the netlist after global placement and scan stitching only. This run
proves the routed netlist of each released layout equal to its RTL with the equivalence checker:
releases 1.0, 1.1, 2.0 (whose layout is that of 2.0.1) and 2.1. All four were proved equal, and the
planted fault on 2.0's routed netlist was found unequal.

You can repeat each proof with ``make final-equivalence VARIANT=V``, where V is the layout folder:
``base`` (1.0), ``eco`` (1.1), ``compact`` (2.0 and 2.0.1) or ``power`` (2.1). The reject is
``make final-equivalence-rejects VARIANT=compact``. Work and results go to
build/equivalence_final_V. ``make signoff`` now ends with the proof of the layout that it builds,
``make final-equivalence VARIANT=eco``. The release targets are unchanged, and CI does not run the
target, since CI builds no routed layout.

Runs: commit 6e56fd8, 23 December 2026 from 03:19 UTC, on the development build. The four proofs and
the reject ran side by side, each with ``EQUIV_THREADS=3`` and the target's budget of 600 s.

Set-up
------

The target uses the set-up of ``ci-equivalence`` and differs only in the database that it reads,
``6_final.odb`` of the layout folder.

* The netlist is written from the routed database. The copy that the checker reads has the 16
  ``scan_out`` ports taken off (their nets stay as wires) and the cells without signal pins (taps,
  fill and decap cells) dropped. The reference is written from the RTL with the ``scan_out`` ports
  taken off too.
* ``scan_en`` is held at 0. The scan chains are stitched by the layout flow, by location, after
  synthesis, so the RTL holds no chain order that ``scan_out`` could be compared with. With
  ``scan_en`` at 0 every scan flop takes its functional input. The chains are checked by the scan
  shift simulation on the routed netlist instead (verification guide, section Scan shift simulation).
* Mode replace, with registers free: every power-up state of the routed netlist must act as some
  power-up state of the RTL, at every output, in every cycle. Registers need no partner of the same
  name.
* Both clocks, ``dsp_clk`` and ``hclk``, are listed, and the control rule is off. Glitches on clocks
  and resets, and the clock crossings, are therefore not checked here. Sign-off's crossings check and
  the testbench cover the crossings.
* The eight SRAMs are boxes, compared at their pins.
* The spare cells stay in the netlist. The copies hold 720 (1.1), 702 (2.0) and 729 (2.1) instances
  named ``spare_``. 1.0 has none.

The file dates of the database and the RTL are not compared, because a released database is older
than any new checkout. The digests below stand in for them.

Layouts and their digests
-------------------------

Before the proofs, ``sha256sum -c`` of tests/cases/releases.sha256 in the layout results folder gave
``OK`` on every one of its ten rows: the DEF and netlist of 1.0, 1.1, 2.0 and 2.1, and the database of
1.1 and 2.0. The target prints the digest of each file again, and its output said the same.

The release runs of 1.0 and 2.1 recorded no digest of the database. For these two, the DEF was
written again from the database (``read_db``, ``write_def``). It equals the released
``6_final.def`` byte for byte, apart from the writer's header comment on the first line. The same
held for 2.0's database.

The RTL was read at this commit. Its files equal those of the release commits:
``git diff --quiet`` of the files that design.json lists, and of design.json, found no change since
ecaaa08 (1.0), 46ad3f7 (1.1) and af5e50d (2.0). The same check of design_power.json's files found
no change since c8b4aed (2.1).

Results
-------

==========  ========  ==============================  =============  =========  ==========  =======
Release     Folder    RTL                             Digests        Cells      Verdict     Checker
==========  ========  ==============================  =============  =========  ==========  =======
1.0         base      frozen RTL (design.json)        DEF, netlist   63,689     equivalent  44 s
1.1         eco       frozen RTL (design.json)        DEF, netlist,  65,079     equivalent  44 s
                                                      database
2.0, 2.0.1  compact   frozen RTL (design.json)        DEF, netlist,  66,000     equivalent  46 s
                                                      database
2.1         power     power variant                   DEF, netlist   68,907     equivalent  44 s
                      (design_power.json)
==========  ========  ==============================  =============  =========  ==========  =======

Cells are the instances of the copy that the checker read. The checker's time is from its start to
its end, as the target reports it. Writing the netlist and the reference comes before it. Each proof
ended with the target's line, for example that of 2.0::

    equivalence: exit 0 after 46 s: equivalent

The checker's verdict line, the same word for word for all four layouts, is in tools/log_excerpts.txt.
It names what the pass lets off: mode replace with free registers, ``scan_en`` held at 0, the control
rule off, and eight boxes compared at their pins.

Reject
------

``make final-equivalence-rejects VARIANT=compact`` plants an inverter between ``out_valid`` and its
driver in a copy of 2.0's routed netlist (tests/cases/bad_netlist.tcl, the fault of CI's reject), so
that the port and every reader of its net see the complement. The checker found the copy unequal,
with the first difference at ``out_valid``, and the target passed::

    equivalence-rejects: exit 1 after 116 s: NOT equivalent
    final-equivalence-rejects: the damaged routed netlist was refused, as it must be

A proof of a missing layout folder (``VARIANT=missing``) stopped before the checker, with exit 10 and
the message that no placed database was found.

In make signoff
---------------

``make signoff THREADS=8`` at commit 63a87d1, from 03:52 UTC on the development build, took 19 min 12 s.
The flow's stages were up to date, and the ECO stage wrote the layout of 1.1 again with the digests of
release 1.1. The whole sign-off run of the ECO layout ended ``SIGNOFF PASS echo_canceller_eco: 30
passed; not applicable: antenna, rebuilt, levels, faults``. The project's seven checks on the ECO layout
passed, and the run ended with the new step::

    final-equivalence: digest: eco/6_final.odb bbd684fc30c650beee2a275f8de77cabc55871a3aa73ca68e9d0caa714faa0a1, equals the release digest
    equivalence: exit 0 after 24 s: equivalent

The checker took 24 s there with 8 threads, against 44 s with 3 threads beside four other runs above.

Earlier runs
------------

The same four proofs and the reject ran once before, at 03:15 UTC, with the target as first written,
which still compared file dates and noted that the databases are older than the RTL files of this
checkout. They gave the same verdicts in 38 to 40 s, and the reject was found unequal in 102 s.

Not checked
-----------

* The proofs cover the functional mode alone (``scan_en`` at 0), not the scan chains' order, and not
  glitches on clocks and resets.
* The SRAMs are compared at their pins, not inside.
* The routed netlists of releases 1.0 and 2.1 were checked against their release runs by DEF and
  netlist digests and by a DEF written again from the database, not by a digest of the database.
