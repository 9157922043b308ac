Equivalence of the release 2.1 power variant and the frozen RTL
===============================================================

The power variant of release 2.1 replaces seven modules of the frozen RTL with the files in rtl/power/
and adds 40 clock gates to registers that hold their value (specification, section Release 2.1 clock
gating). Until this run the variant was compared with the frozen RTL in simulation only. The earlier
check of the netlist against the RTL pairs registers one to one, and it found no partner for the
registers that the variant splits and renames (``difference_held``, ``stage_value``, ``first_upper``
and the others of finding F8 in the design review).

This run compares each changed unit with the equivalence checker, with registers free to differ in
name and number, from a reset. Five of the six units were proved equal. The LMS update and the whole
block got no answer within their budgets, so the variant as a whole is not proved equal to the frozen
RTL. A planted fault was found unequal.

You can repeat the runs with ``make variant-equivalence``, ``make variant-equivalence-rejects`` and
``make survivor-equivalence``. Work and results go to build/equivalence_variant, one folder for each
job, and each target writes a line for each job (verdict, wall time, exit code and the keys that the
pass line names) to summary_TARGET.txt there and to its output.

Set-up
------

The golden is always the frozen RTL. The candidate is the variant's module synthesized on its own,
because the equivalence checker refuses the word-level reference on the candidate side (an
instance with parameters, tools/log_excerpts.txt) and reads gates there only. Each job is
therefore a proof of the variant's RTL through its synthesis. None of the changed units has
parameters, so the units were taken with the package values alone, which are those of the top's
instances.

Three variant units have ports that the frozen ones lack: ``rst_n`` and ``scan_en`` on the tap
products, and ``scan_en`` on the NCO and the echo power. The checker pairs the tops port by port, so
the frozen module is placed in a wrapper with the variant's port list, and the new inputs are left
unconnected there.

=======================  ===========================================================================
Setting                  Value
=======================  ===========================================================================
Mode                     reset: both designs are compared from the end of a reset
Registers                free: a register needs no partner of the same name
Reset                    every reset input of the unit low (``dsp_rst_n`` and ``hresetn`` for the block)
Reset cycles             8, the two hclk cycles of 4 ns that the integration notes (section Resets)
                         ask for at power-up, in dsp_clk cycles. The specification (Release 2.1 clock
                         gating) notes that for a reset of seven cycles or fewer the forcing of the
                         gates has no effect.
Clock gates              taken as the enables of their flip-flops
Inputs held              ``scan_en`` at 0
Unknowns of the golden   free: the candidate must agree whatever an X of the golden holds
Golden cells             read at word level, since the golden is a word-level reference
Control rule             off where the unit has two clocks, otherwise the default
Threads, budget          4 threads and 600 s for the units, 2 threads and 2,580 s for the block
=======================  ===========================================================================

The clocks of each unit are its clock inputs: ``dsp_clk`` and ``hclk`` for the commit transfer and the
block, ``clk`` and ``group_clk`` for the LMS update and the alignment, and ``clk`` for the others.

Units
-----

The units ran with ``bash tools/equivalence_variant.sh unit NAME`` at 4 threads and a budget of 600 s,
and the block with ``EQV_THREADS=2 EQV_BUDGET_S=2580`` and ``unit echo_canceller``, each with the
variables that ``tools/equivalence_variant.mk`` sets. The libraries are the platform's at SS and the
SRAM's Liberty. Wall times are those of the checker's report. The machine carried a load of about 25
from other work, so they are long for the size of the units.

=====================  ===============  ===========  ==============  ===========
Unit                   Candidate cells  Clock gates  Verdict         Wall time
=====================  ===============  ===========  ==============  ===========
config_transfer        3,741            4            equal           1.7 s
history_memory         993              6            equal           1.8 s
tap_products           1,037            8            equal           0.9 s
phase_nco              2,143            3            equal           26 s
lms_update             6,329            6            no answer       529 s
echo_power             537              1            equal           4.1 s
whole block            58,021           88           no answer       2,028 s
=====================  ===============  ===========  ==============  ===========

The same jobs ran once more through the target, beside the survivors, as ``make variant-equivalence
EQV_THREADS=2 EQV_BUDGET_S=300 EQV_BLOCK_BUDGET_S=600``. The five units were equal again (4 s, 2 s,
2 s, 30 s and 12 s as the script counts them), the LMS update ended without an answer after 268 s and
the block after 473 s, and the target failed, as it must while any job is undecided.

The clock gates include those of the frozen RTL in the same module (the transfer and hold gates of the
commit transfer, the read-word gates of the history and the tap gate of the LMS update).

Pass lines
~~~~~~~~~~

The checker names every setting of the job that lets something off in its pass line, and
tools/log_excerpts.txt quotes the lines word for word. The pass lines of the tap products, the NCO and
the echo power are the same. They name the reset mode, free registers, ``scan_en`` held at 0, a reset
of 8 ticks of ``clk``, the coarse reading of the golden's cells, clock gates taken as enables and the
control rule as a best-effort guard. The transmit history's line adds the eight SRAMs, compared at
their pins alone. The commit transfer has two clocks, and its line says that no tick of any clock was
counted in the reset, whose values were set at once, and names the control rule as off.

=====================================  ============================================================
Setting named in the pass line         What it lets off
=====================================  ============================================================
Reset mode                             Only runs that start with the reset are compared. What the
                                       outputs do before and during the reset is not judged.
Free registers                         The registers are not paired, so a register may be split,
                                       renamed or hold another encoding. The claim covers the
                                       outputs alone.
Reset and its cycles                   The reset is assumed held for 8 cycles at the start. A shorter
                                       power-up reset is not covered. With two clocks (commit
                                       transfer) no tick is counted and the reset values are set at
                                       once, so what the registers without a reset load during the
                                       reset is not covered either.
``scan_en`` held at 0                  Only the functional mode is compared. Scan shift and capture
                                       are not.
Coarse golden cells                    The golden's clock and reset logic is not checked for its form
                                       or for logic that cancels.
Clock gates as enables                 Each clock gate of the library is taken as the load enable of
                                       its flip-flops. A glitch on a gated clock and the timing of the
                                       enable at the gate (finding F1 of the design review) are not
                                       judged.
Control rule, best effort or off       Glitches on clocks and resets are not looked for, and no clock
                                       crossing is signed off. With two clocks the rule is off.
=====================================  ============================================================

No answer
~~~~~~~~~

The LMS update got no answer in seven set-ups, four of which add settings that let more off. In the
first set-up the checker found no partner for any stage of the variant's phasor hold. In the later
ones it paired stages 1 to 4 with the frozen shift register as moved registers, but found none for
stage 0, and no tap output was decided. Its bounded search found no run in which the designs part,
which is no proof. The extra settings were given through ``EQV_EXTRA_KEYS``. The wrappers of the last two
rows were written by hand for these trials only and are not in the make target.

===============================================================  =======  =======  =========
Set-up                                                           Threads  Budget   Wall time
===============================================================  =======  =======  =========
as in the table above, clocks ``clk`` and ``group_clk``          4        600 s    529 s
plus settling on each clock                                      2        300 s    265 s
plus unreset registers coupled                                   2        300 s    264 s
plus unreset registers chosen after the reset                    2        300 s    268 s
plus settling on each clock and unreset registers chosen after
the reset                                                        2        1,500 s  1,163 s
wrapper with a clock gate from ``clk`` to ``group_clk``, its
enable free and forced on by ``rst_n``, clock ``clk`` alone      2        300 s    285 s
wrapper with ``group_clk`` tied to ``clk``                       2        300 s    291 s
settled mode in place of the reset mode, no reset                4        1,200 s  32 s
===============================================================  =======  =======  =========

The last set-up compares the designs from any state after a few ticks, which a stage that loads only
when its input differs from its value should meet within one tick. The checker ended at once with no
answer and named the five stage gates of the phasor hold as clock gates without a partner, beside 160
registers of the golden's phasor hold (tools/log_excerpts.txt). Each stage gate's enable compares the
register under the gate with its input, which may be why the checker did not take these gates as
enables, but that was not confirmed. The unit is not proved in any set-up tried.

The whole block (frozen top against the variant's top, 58,021 cells) got no answer within 2,028 s of
its 2,580 s budget. The checker left 1,333 registers without a partner and suggested that unreset
registers be chosen after the reset. A second run with that setting and a budget of 2,400 s, also at
2 threads, ended without an answer after 1,735 s, with the same 1,333 registers without a partner.
The first 256 that its report names are group 0's phasor hold, its tap products
(``difference`` and ``total``) and the history's packing registers, all of them registers that the
variant splits behind new gates. In the unit checks these were proved, except the phasor hold.

Planted fault
-------------

``tests/cases/variant_record_load_dropped.patch`` changes the enable of the record gate of the
variant's commit transfer to ``commit_take & transfer_in_bounds``, so the commit records are no longer
loaded for a refused commit. ``make variant-equivalence-rejects`` ran the commit transfer's job on it at
2 threads. The checker found it not equal in 7.0 s, with the first difference at the output
``commit_refused_event`` (tools/log_excerpts.txt). Exit 1 is the only outcome that passes the target.

Clock-gate survivors
--------------------

The four clock-gate survivors of the mutant check (runs/mutants_run19.rst) are written as patches of
the frozen RTL in tests/cases, each applying the change to group 0 alone, as the mutant did. Each was
checked against the frozen RTL with the settings above, in the whole block, where the verification
guide (section Mutants) argues that they are equal in function. The read-word and window gates were
also checked in their own modules. There a difference is expected, because the register under the
gate keeps its old word through the reset and the module's outputs show it. Every job ran at 2
threads with a budget of 900 s, survivor 93 with the script alone and the others with
``make survivor-equivalence EQV_THREADS=2`` and the list of the five remaining jobs. The target
failed.

=======================================  ================  ==============  ===========
Survivor, patch                          Compared in       Verdict         Wall time
=======================================  ================  ==============  ===========
default 93, group gate enable on         whole block       no answer       747 s
seed 1 102, group gate reset inverted    whole block       no answer       762 s
seed 1 3, read-word gate reset off       history_memory    not equal       2 s
seed 1 3, read-word gate reset off       whole block       no answer       702 s
seed 1 15, window gate reset off         alignment         not equal       2 s
seed 1 15, window gate reset off         whole block       no answer       693 s
=======================================  ================  ==============  ===========

In the history the checker found the first difference at ``newest[11]``, and in the alignment at
``symbols[13]``. Both are the effect that the verification guide gives as the reason: the register
keeps the word from before the reset, and only the masking of the inactive group in the block hides
it. For survivor 93 the checker left the golden's group gate without a
partner and found no run in which the designs part. None of the four survivors is proved equal in
function by this run, and their reasons in the verification guide remain arguments.

What was not checked
--------------------

The LMS update and the whole block are not proved, so the claim that every output of the variant equals
the frozen RTL in every cycle still rests on the simulation runs for those parts. The proofs cover the
functional mode from a reset of 8 cycles, not scan, not shorter resets and not the timing of the
enables. The candidates are netlists of this run's own synthesis of each unit, not the placed netlist
of release 2.1, which the existing check proves against the variant's RTL. The pages of the
checker's manual that its help names were not installed, so the settings rest on its help text.
