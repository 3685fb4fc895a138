The 1.1 GHz grade
=================

g1100-a, g1100-1 and g1100-2 are the layout runs of the 1.1 GHz grade, each followed by a sign-off
run of the grade's configuration on its layout. A layout from the netlist to the ECO takes about
five minutes on 8 threads (ECO on 4). g1100-2 is the layout of commit 5e3a647, signed off in run
signoff-1100-1, and the class report (``make slack-classes``) was read on each sign-off run's SS
parasitics. Figures are sign-off's at SS and FF unless a line says otherwise.

Release 1.2 flow at 909 ps
--------------------------

g1100-a was a scratch copy of 3e6b2e6 with the fence patch applied to ``rtl/`` and the clock of
``constraints/func.sdc`` set to 909 ps, so that the release 1.2 flow and its settings ran unchanged
on the 1.3 function. It met every timing limit::

    setup_slack_func_SS_ns 0.024487    hold_slack_func_FF_ns 0.005993
    fail cell_power_mw: 5.5319 (at most 5.48)

The class report put every class at +24 ps or more (``dieN_ready`` +24.0 ps, the walker +26.7 ps,
admission +33.8 ps). The power was the miss. Against release 1.3 at 1.0 GHz the clock power rose
15% and the sequential power 13%, where the clock rose 10%, and the netlist held 972 SDFHx4 against
731. Setup repair aimed at the 1.0 GHz grade's 22 ps, twice the grade's goal of 10, and took a
quarter of the flip-flops to x4 on the way. An SDFHx4 draws nearly twice the internal power of an
SDFHx1 on every clock edge and loads the leaf more.

Setup margin of the grade
-------------------------

``flow/config_1100.mk`` sets ``SETUP_SLACK_MARGIN`` to 12 ps. Sign-off read g1100-a 3.7 ps better than
the ECO's extraction (+24.5 against +20.8 ps), so the goal keeps that much in hand, and size
recovery after the tree and after global routing takes back the drive that 12 ps does not need.
g1100-1 (commit 5e3a647 without its ECO slew margin) gave::

    After the ECO
      slow  setup    10.6 ps, tns      0.0 ps, hold   31.3 ps, tns      0.0 ps, slew 0, cap 0, fanout 0
      fast  setup   182.0 ps, tns      0.0 ps, hold    6.7 ps, tns      0.0 ps, slew 0, cap 0, fanout 0

and in sign-off +14.6 ps setup, +5.55 ps hold at FF and 5.406 mW, with 593 SDFHx4. One pin failed
the transition limit::

    fail slew/func/SS: 1 pins over; worst queue[3].die_queue.high_half._203_/Y 0.08008 ns (at most 0.08)

The pin drives the macro data input ``wdata_in[16]`` of ``queue[3].die_queue.high_half`` through
6.8 fF of wire, at the end of a path from ``configuration.die_enable[3]`` through the die remap. Its
driver, an AO21x2, is already LVT. The ECO's own extraction read the same pin at 79.53 ps, 0.7%
below sign-off, so neither the ECO's repair nor its slew session saw it.

Slew margin of the ECO
----------------------

``flow/eco.tcl`` now passes ``ECO_SLEW_MARGIN`` to the ECO's repair of slew and load as its margin,
and the grade sets it to 2%. The 1.0 GHz grade does not set it, so its ECO repairs as before. In
g1100-2 the ECO changed 26 cells and routed 50 nets again, the layout before the ECO being that of
g1100-1 file for file, and sign-off (signoff-1100-1) passed with no pin over 77.5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - Cell power (mW)
     - Area (um2)
     - Misses
   * - g1100-a
     - release 1.2 flow at 909 ps
     - +24.5
     - +6.0
     - 5.532
     - 4,357.1
     - power
   * - g1100-1
     - setup margin 12 ps
     - +14.6
     - +5.55
     - 5.406
     - 4,286.0
     - one pin at 80.08 ps
   * - g1100-2
     - ECO slew margin 2%
     - +14.0
     - +5.57
     - 5.406
     - 4,286.0
     - none

Slack by class
--------------

On signoff-1100-1, endpoints within 120 ps of the clock (own report, within 1 ps of sign-off's worst
setup)::

    class       endpoints   worst ps  worst path
    ready             929       13.2  die3_ready -> queue[3].die_queue.head_record[111]$_DFFE_PP_
    admission           1       21.1  range_stage.tr_window_rows_m1[1]$_DFF_P_ -> input_stage.setup_ready$_DFF_P_
    walker            268       18.1  walker.window_value[3]$_DFF_P_ -> walker.w1_sum_high[150]$_DFF_P_
    range_edge        115       18.7  range_stage.tr_descriptor[56]$_DFF_P_ -> edge_setup.es1_sum[65]$_DFF_P_
    tile_test          56       19.2  walker.descriptor[76]$_DFF_P_ -> tile_test.w2_mask[9]$_DFF_P_
    edge_setup         61       17.3  edge_setup.es1_descriptor[76]$_DFF_P_ -> edge_setup.es2_origin_value[47]$_DFF_P_
    die_split          30       34.9  die_split.send_descriptor[3]$_DFF_P_ -> queue[3].die_queue.write_pointer[7]$_DFF_P_
    config             52       16.3  configuration.tile_32$_DFFE_PP_ -> range_stage.range_gate.gate

The plan's further levers (a planned tree for the ready fan-out, a logic restructure in the walker,
the admission compare one stage earlier, SLVT) were not needed and were not tried. Each run was one
seed.

Own checks on g1100-2
---------------------

``make checks-1100`` printed::

    SCAN SHIFT PASS 16 chains, 684 shifts at 10 ns
    Insertion: 213.0 ps (limit 350.0)
    Skew:      64.8 ps (limit 80.0)
    CLOCK LAYERS PASS
    XCHECK PASS 60 packets, 786 cycles checked        (grade RTL, then the grade's netlist)
    EQUAL REGISTERS PASS: 4904 register bits, none equal to another
    SLVT share 0.00%, within the limit of 25%
    PASS start_utilization: 51.78% of the core at the floorplan (52% within 0.5 point)
    check_plan: all checks passed                      (floorplan, then layout)

The first pass of these checks stopped at the plan check: the grade's start utilization passed,
but the check read the 1.0 GHz grade's pending row ``plan_start_utilization`` and failed it as a
stale row. A grade's layout now has pending rows of its own (``PLAN_PENDING_PREFIX``, here
``plan_1100_``), and it has none. The model check of the grade's views passed its four verdicts,
within 0.70 ps for setup and 0.36 ps for hold.
