=======================
Changes in metal only
=======================

Once the base layers of a release are made, the only affordable fix is one
that redraws the metal stack alone. Such a change rewires cells that are
already placed: the spare cells of each level, the tie pairs of the IDCODE
version, or any other pin. No cell is added, removed, moved or resized, and
every layer below Metal1 must come out exactly as released.

A change is made on a base build, which holds each level's routed database
and final outputs (``acl_lane/`` and ``acl_top/`` with ``final.odb``,
``final.def``, ``final.gds``, ``final.v``, the SPEF files and the lane's
views). ``make metal-change CHANGE=NAME BASE=BUILD`` writes both levels of the
change to ``build/changes/NAME/acl_lane`` and ``build/changes/NAME/acl_top``,
laid out like the base, so that the flow's own rules and checks can be pointed
at them. ``BASE`` is ``build`` unless given, and ``CHANGES_OUT`` moves
``build/changes`` elsewhere. It must be a path relative to the checkout,
because the top's GDS merge places the lanes correctly only when it does not
find the lane's abstract, as with the relative paths of a release build.

The change folder
=================

A change is a folder under ``tests/cases`` (``CHANGES_DIR``). It holds

================  ===========================================================
File              Content
================  ===========================================================
``rtl.patch``     the RTL and documents as changed, for ``patch -p1``
``bench.patch``   the testbench and reference model as changed, applied after
                  ``rtl.patch``
``lane.edits``    the edit list of the lane, if the change touches it
``top.edits``     the edit list of the top, if the change touches it
================  ===========================================================

The patches go into a copy of ``rtl/``, ``tb/``, ``designs/``, ``doc/`` and
``model/`` under ``build/changes/NAME/src``, and a patch that touches any
other file is refused. The frozen design's own files are never changed, so
make still rebuilds the release from them. The design files of the copy are
rewritten to name the copy, so sign-off reads the changed RTL and bench from
the project's root. Where the base was built from another commit than the
checkout, ``BASE_SOURCE=COMMIT`` takes the copy from that commit.

Edit lists
==========

An edit list has one edit a line, and ``#`` starts a comment. A pin is written
``INSTANCE/PIN``, split at its last ``/``. Names are those of the netlist,
and brackets may be written with or without the backslashes that the database
puts before them. A register may be named as in the RTL, without the kind of
flop that synthesis adds to its name (``u_ring.tags_in_ring[6]`` for
``u_ring.tags_in_ring[6]$_DFF_PN0_``).

================================  ============================================
Edit                              Effect
================================  ============================================
``net NAME``                      a new signal net, which must not exist
``connect INSTANCE/PIN NET``      the pin leaves its net for ``NET``
``disconnect INSTANCE/PIN``       the pin is left open
``tie INSTANCE/PIN high|low``     the pin of a spare cell goes to the nearest
                                  tie-high or tie-low net of its group
                                  (``spare_<group>_high_<n>`` or
                                  ``spare_<group>_low_<n>``)
================================  ============================================

Edits run in the order written, so a driver is disconnected from a net
before another one is connected to it.

Synthesis names most nets and gates itself (``_06536_``, ``net4876``), and a
level built anew gives the same names to other objects. An edit list
therefore names a net or gate through the registers, ports and spare cells
around it, by these references:

========================  ===================================================
Reference                 Meaning
========================  ===================================================
``@INSTANCE/PIN``         the net on the pin, where an edit takes a net
``@PORT``                 the net on a port of the level
``INSTANCE/PIN<PIN2``     pin ``PIN2`` of the cell that drives the net on
                          ``INSTANCE/PIN``, where an edit takes a pin or
                          after ``@``. Steps may follow each other, as in
                          ``u_cfg.cfg_rdata[6]/D<A1<C``.
========================  ===================================================

Every reference is looked up in the base before the first edit runs, so it
finds the base's wiring whatever the edits above it have changed, and the
log gives the net or pin that it found. For example, version 2 of part
0xAC15 moves bit 28 from the tie-high cell of its pair back to the tie-low
cell, and bit 29 from the tie-low cell to the tie-high cell. Each bit's net
is named through the tie cell that drives it in the base::

    # Bit 28 back to its tie-low cell
    disconnect u_tap.u_version0.u_high/L_HI
    connect u_tap.u_version0.u_low/L_LO @u_tap.u_version0.u_high/L_HI

    # Bit 29 to its tie-high cell
    disconnect u_tap.u_version1.u_low/L_LO
    connect u_tap.u_version1.u_high/L_HI @u_tap.u_version1.u_low/L_LO

A step back follows the gates that synthesis built, so a path of several
steps holds only while the cone is built alike, and its comment names the
gates it passes. On another build it stops at a missing pin or finds
another net, which the equivalence of the change then fails. Where no
reference reaches a net, the edit list names it as synthesis did, says why
in a comment, and holds only for the base that it names.

The stage refuses, before it changes anything, an edit that names a verb
other than these four (``add``, ``remove``, ``move``, ``resize``, ``swap`` and
their like are named as refused), a supply pin or net, an instance, pin, net
or port that does not exist, a reference to an open pin, a step back to a
net that is not driven by exactly one cell, a name that fits more than one
instance, and ``tie`` on a cell that is not a spare. After the edits it
fails on a touched net with two drivers, or with loads and no driver, and on
an input of an edited cell that is left open.

The stage
=========

``flow/metal/change.tcl`` runs once for each level with an edit list, in the
layout tool, on the base's ``final.odb``:

1. ``global_route -start_incremental``, then the edits, with ``dont_touch``
   lifted from a spare cell and its nets for the edit alone.
2. ``odb::dbWire_destroy`` on every touched net, and the old guides cleared on
   a net that is left with one pin.
3. ``global_route -end_incremental`` and ``detailed_route`` on the level's
   own layers (Metal2 to Metal5 in the lane, Metal2 to TopMetal1 in the top).
   The router may cure an antenna violation by metal alone, with the options
   that the tools' settings give, because its other cures add diodes or
   repeaters.
4. ``check_antennas``. Any violation fails the stage. A spare diode
   (``spare_<group>_diode``) is joined by the edit list instead.
5. Any routing violation left fails the stage, as does a touched net of two
   pins or more without a wire, and any instance whose master, location,
   orientation or placement status differs from the base's.

The routed result is saved as ``metal.odb``, with ``metal.spares``, the list
of spare cells that the edits wired into the function. The level's own final
stage then writes ``final.odb``, ``final.def``, ``final.v`` and the SPEF files
from it, with its DRC and antenna reports. It checks the scan chains against
the base's chain order, which a change in metal keeps, and holds every spare
cell to its group's ties but those in ``metal.spares``, which keep only their
master, place and ``dont_touch``. The lane's LEF and its slow, typical and
fast Liberty follow, each corner in a session of its own, and each level's
GDS is merged again, the top's with the changed lane.

A level without an edit list takes the base's database as it is and goes
through the same final stage, so a lane change also builds the top with the
changed lane's views, and times it on them. Its final DEF must then equal the base's byte for
byte. The top's database holds the lane's abstract, so the changed lane's LEF
must equal the base's too, and the top's stage stops if it does not.

Checks
======

=======================================  =====================================================
Target                                   Check
=======================================  =====================================================
``make metal-change-xor``                the base layers of each level's merged GDS against
                                         the base's, by XOR over the whole die
``make metal-change-equivalence``        each level's final netlist proved equal to the
                                         changed RTL, with ``scan_en`` held at 0 and the lanes
                                         compared at their pins
``make metal-change-logic``              the sign-off command's logic group on each level,
                                         with the frozen layout against the base's
``make metal-change-signoff``            the whole sign-off of the lane, then of the top, the
                                         own checks of ``make signoff`` on the change's
                                         folders, the XOR and the equivalence
``make metal-change-signoff-lane``       one level's whole sign-off alone, the lane's before
``make metal-change-signoff-top``        the top's, whose levels check reads the lane's report
``make metal-change-checks``             the own checks alone: flat timing, scan, BIST, the
                                         X check, the lane configuration test, the TAP window
                                         and the strict antenna deck
=======================================  =====================================================

The sign-off configurations of a change are ``signoff/changes/acl_lane.toml``
and ``signoff/changes/acl_top.toml``. They have the release's settings and
locked limits, with the change's files, views and patched design. Make gives
them the change's and the base's folders, and the ``[frozen]`` table, which
holds base layers, placement, clock tree, pins, outline and ports to the
base's final DEF. A level that the change leaves as the base's gets no
``[frozen]`` table, since the sign-off command refuses a start that equals the
final layout.

``make metal-change-self-test`` runs the stage on the base lane with each
edit list of ``tests/cases/metal_refused``, each of which must be refused with
its own message, among them a reference to a pin that the cell does not have
and one to an open pin, and sees the cell check name a moved, a resized, a
turned and an added cell. ``make metal-change-equivalence-self-test`` builds
a change that ties a data flop's input high, which must route and then fail
the equivalence. Both use names that the flow gives (lockup latches, their
tie cells and spare cells) or that the RTL fixes, so they run on the base of
every release from 1.1 on.
