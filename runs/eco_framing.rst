Ingress framing as a metal-only ECO (release 4.2)
=================================================

Release 4.2 mends two faults of the ingress framing (doc/plan.rst, Release 4.2) on the metal layers of
release 4.1. Layout run 29 is the ECO on a copy of layout run 28's routed database (DEF MD5
9b6d519157643aa3c15234a4dd4c6b89), with the stages ``7_1_eco_edit``, ``7_2_eco_route`` and ``6_final``
under build/framing/pnr. Its routed DEF has MD5 a48c8e973d6d62084eba5b7374001092. The patched RTL is
resynthesized at 1,105.92 MHz into the equivalence reference, 46,634 cells against release 4.1's
46,536 by the synthesis summary.

The faults
----------

Both show at the top-level ports, with traffic outside the arrival rule and a register write:

* ``CARRIER`` = 1 and ``ENABLE`` = 1, a group of tag 1 open for 8 beats, a write of ``CONTROL`` = 0,
  and the tag-1 stream's next group starting four core cycles later. Release 4.1 read
  ``GROUPS_STARTED`` 1, ``DROP_ABORTED`` 0, ``GROUPS_SENT`` 1 and ``ERRORS`` 0, and sent 128 weights of
  the first 8 beats followed by the next group's. The start beat was neither ``start`` (which needs
  ``ENABLE`` and ``CARRIER``) nor ``beat`` (which needs no start), so ``filling`` stayed up and the
  next beats were accepted into the open bank. The same happens with ``CARRIER`` moved.
* After a late or a no-bank drop of tag 1, ``CARRIER`` = 3 and five beats of tag 3 without a start left
  ``BEATS_IGNORED`` at 0. The ignore term held ``~discarding`` for every beat of ``CARRIER``.

``test_tag_rules`` (doc/verification.rst, Ingress framing) drives both, and fails on release 4.1's RTL
at ``LANES`` = 1, 2 and 3 with 15 errors:

.. code-block:: text

    DROP_ABORTED reads 0 after a start of tag 1 inside its group with ENABLE at 0, expected 1
    north_group 0 (next expected 0): that group is dropped by the framing rules
    BEATS_IGNORED reads 0 after five loose beats of a new CARRIER that follow a late drop, expected 5

The ingress unit bench passed release 4.1's RTL, because its reference model held the same two rules.
It failed the mended RTL with 779 errors until its reference took the interface's rules.

The change list
---------------

One net serves the three framing flops. ``filling``, ``discarding`` and ``spare`` each have a
next-state term that holds ``~late`` (an AND3, an AO331 and an AOI21), and each now takes ``~late &
~(filling & tag start)`` there. The edit found ``~late`` as the OR2 of ``timer != 0`` and ``~filling``
that ``ev_late``'s NOR2 takes, and stops if any of the seven gates it rewires or taps is not of the
form it expects. ``7_1_eco_changes.rpt`` lists each pin with the net it leaves and joins.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Largest hold loss, SS / FF
     - Cause
   * - A
     - 11 spares in g1_1 and g2_1, 21 nets without wires
     - 0.5 / 3.2 ps, ``u_ingress.ev_late`` (54.1 to 50.9 ps at FF)
     - the three pins moved off ``~late`` left its OR2 with two loads and a shorter route
   * - B (run 29)
     - the inputs of g2_1's spare buffer and XOR2 on ``~late`` as loads
     - 0.5 / 0.3 ps
     -

Every tapped net had 185.8 ps or more of setup at SS in release 4.1 (the ``timer != 0`` NAND2). The
added loads on the tag XNORs, the capture rank's outputs and ``filling`` moved the paths into
``wr_addr`` and ``fill_done`` from over 200 ps to 173.9 ps and more, and the framing flops keep:

.. list-table:: Changed D pins, layout run 29, flow's extraction (``6_final_eco_pins.rpt``)
   :header-rows: 1

   * - D pin
     - Hold FF (ps)
     - Hold SS (ps)
     - Setup SS (ps)
   * - ``u_ingress.filling``
     - 57.6
     - 119.8
     - 138.1
   * - ``u_ingress.discarding``
     - 44.7
     - 97.0
     - 277.6
   * - ``u_ingress.spare``
     - 31.3
     - 70.8
     - 298.6
   * - ``u_ingress.ev_aborted``
     - 53.5
     - 116.2
     - 237.9
   * - ``u_ingress.ev_ignored``
     - 27.3
     - 97.7
     - 324.3

The router left 0 violations, routed the 23 nets of the change list and moved 6 neighbours, 29 nets in
all (``eco_nets_rerouted.rpt``).

Against release 4.1
-------------------

Release 4.1 is layout run 28, timed by the flow in its edit stage and by the sign-off's timer in sign-off
45 (``--only slack`` on ``signoff/zfw_1106-eco.toml``). Release 4.2 is sign-off 46 and 47 on layout run
29 in the working checkout, and its release runs from a clean checkout (sign-off 49 and 50,
runs/release.rst) gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure, 1,105.92 MHz
     - Release 4.1 (run 28)
     - Release 4.2 (run 29)
   * - Setup SS, sign-off (45 and 46)
     - +60.7 ps
     - +60.6 ps
   * - Setup SS, flow
     - +55.0 ps
     - +54.8 ps
   * - Hold SS / TT / FF, sign-off (38 and 46)
     - +26.9 / +16.3 / +8.89 ps
     - +26.9 / +16.3 / +8.88 ps
   * - Setup SS at 983.04 MHz, sign-off (39 and 47)
     - +173.7 ps
     - +173.7 ps
   * - Power at the workload, TT
     - 38.23 mW
     - 38.23 mW
   * - Static drop, VDD
     - 1.234%
     - 1.234%
   * - Nets rerouted against the base
     - 89 (against release 4.0)
     - 29

Endpoint by endpoint against release 4.1, the largest setup loss under 100 ps is 0.8 ps on the flow's
timer (``u_gram.real_low[19]``, 61.4 to 60.7 ps) and 0.5 ps on the sign-off's
(``u_gram.imag_high[24]``, 65.7 to 65.2 ps), and the largest hold loss under 100 ps 0.5 ps at SS and 0.3
ps at FF. The changed D pins keep 150.5 ps or more of setup on the sign-off's timer. Every comparison
and its failing case passed in the ``make signoff`` run of sign-off 46 and 47.

.. code-block:: text

    worst: base 55.0 ps, eco 54.8 ps, floor 50.0 ps
    PASS setup_compare
    worst: base 60.7 ps, eco 60.6 ps, floor 55.7 ps
    PASS setup_compare
    slow: endpoints under 100 ps: base 19440, eco 19438; worst base 27.4 ps, eco 27.4 ps; 18 lost, 111 gained, largest loss 0.5 ps
    fast: endpoints under 100 ps: base 23136, eco 23136; worst base 9.4 ps, eco 9.4 ps; 15 lost, 95 gained, largest loss 0.3 ps
    PASS hold_compare

What was not checked
--------------------

* The sign-off samples DRC windows, 39 of 192 in each draw. The default draw of sign-off 46 covered 24
  of the 29 rerouted nets (``eco/drc_windows.py``). The five outside were the ``timer != 0`` net, which
  ``--seed 2`` covered (sign-off 48), and four new nets between the g1_1 cells, which no draw of seeds
  3 and 4 reached and seeds 5 to 7 did (sign-off 53 to 57). Every draw passed with 0 violations.
* ``make eco-equiv-final`` ended without an answer on layout run 29 in 126 s (INCONCLUSIVE, no relation
  between the registers found without a named reset), as on release 4.1. The sign-off's ``equiv``
  (against the resynthesis) and ``rtl`` passed, and ``make eco-equiv`` proved the resynthesis.
