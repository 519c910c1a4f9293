Sign-off of duc with the restart and drop-count mends
=====================================================

Two RTL faults were mended (run bench-5): a restart after a fronthaul flush
at an index that had passed could start a lane's four streams one index
apart, and a word dropped just before ``rst_fh_n`` fell was never counted.
The lane input now begins a restart and a flush only at a stream-0 item, and
the deframer's drop counts clear on ``rst_core_n`` alone, through a new reset
synchronizer on clk_fh, with every count step added on clk_div4. The shift
constraints now time ``scan_en`` (run scan-en-1). All three levels were laid
out again from synthesis on 8 threads, and before each sign-off ``make
handoff`` renewed the committed models and abstracts of ``duc`` and ``duc4``
from the new layouts.

Two builds were signed off with ``make signoff-duc SIGNOFF_FLAGS=--record``:

1. Layouts of commit 81e1a26: SIGNOFF PASS, and every project check passed.
   duc4's sign-off on the same commit then missed hold in shift mode at FF
   from ``scan_en`` (run duc4-6), which the layout had never repaired.
2. Layouts of commit f377f67, whose layout constraints give ``scan_en`` its
   shift minimum delay so that hold repair covers the scan enables; duc was
   laid out again with them so that ``make`` rebuilds what is signed off.
   This is the recorded build::

     equiv: PASS, equivalent in 65 s
     SIGNOFF PASS duc: 29 passed; not applicable: frozen, antenna, levels, faults, record
     crossing_report: worst pairwise skew -15.7 ps, limit 60 ps (SS, no derate)
     scan_shift:   PASS 16 chains traced
     views_compare: largest difference -42.2 ps, tolerance 3.0 ps better and 70.0 ps worse than the block
     views_compare: FAIL 2 figures differ by more than the tolerance or are timed on one side only

Every project check of ``duc`` passed but the read-back of its timing
models: the clock and crossing reports, the divider phase, X-propagation,
SLVT share, floorplan and the scan shift through all 16 chains. The models
read ``scan_in`` hold at SS 4.3 ps better than the routed block (44.7 ps
against 40.4 ps, worst on ``scan_in[5]`` into lane 1's first halfband), in
both modes, against the bound of 3 ps better; at FF the same figure reads
1.7 ps better, and the first build's models passed. ``scan_in[5]``'s input
buffer stands 109 um from its pin on the south edge, and the model lumps the
13.6 fF of that wire into the pin, so the port driver's delay reads 4.8 ps
later into the model than into the block's distributed net. The miss stands
in ``signoff/pending`` (``duc-views``)::

  mode   corner group          ports  setup bl    model    diff   hold bl    model    diff  verdict
  func   ss     scan_in           16     294.3    252.1   -42.2      40.4     44.7    +4.3  FAIL
  shift  ss     scan_in           16    3548.1   3550.3    +2.2      40.4     44.7    +4.3  FAIL

The final DEF's sha256 begins ``49812076``. The ECO closed the routed
layout from -6.4 ps of hold at FF to +12.4 ps with 46.4 ps of setup as its
own timer reads it.

Shift setup is now set by ``scan_en``, whose paths to the scan enables run
through the buffers and inverters that the placement's repair built::

  setup/shift/SS: 2.0402 ns, scan_en to gen_lane[0].u_lane.u_input.sample_i[15]$_DFF_P_/SE

==========================  =================  =================
figure                      signoff-10         signoff-11
==========================  =================  =================
synthesized cells           86,544             86,245
setup, func, SS / TT / FF   +52.1 / +271.6 /   +53.1 / +269.2 /
                            +355.7 ps          +353.2 ps
hold, func, SS / TT / FF    +34.5 / +21.3 /    +27.5 / +19.7 /
                            +10.9 ps           +11.2 ps
setup, shift, SS / TT / FF  +2,278 / +3,099 /  +2,040 / +2,630 /
                            +3,546 ps          +2,962 ps
core-derived sinks, SS      290.3-308.5 ps     290.9-307.3 ps
skew core / div2 / div4     18.1 / 11.8 /      13.6 / 8.7 /
                            15.2 ps            14.3 ps
(derated after CPPR)        (36.8 / 28.6 /     (34.2 / 24.5 /
                            35.2)              32.7)
insertion, derated          323.9 ps           322.7 ps
crossing skew               12.3 ps            15.7 ps
SLVT share, placed cells    3.7%               4.5%
static IR drop VDD / VSS    1.47 / 1.50%       1.47 / 1.50%
power, workload, TT         79.0 mW            79.6 mW
lines / branches covered    98.8% / 97.1%      98.8% / 97.1%
mutants caught, all /       86.7% / 90%        90% / 90%
control
views read back, worst      62.6 ps worse      42.2 ps worse, and
                                               4.3 ps better (FAIL)
==========================  =================  =================

The mutant check drew a new sample from the changed RTL. Its survivors are
the ones that run mutants-2 traced, under new numbers: the divided release
stuck at 1 (masked by the lane reset), ``read_gray[2]`` toggled (masked by
the output buffer's margin), the timer lead bound off by one, a disable noticed
in the first run cycle (untested, listed there) and a descriptor move during
a pointer clear (masked). None lies in the mended lines.
