==============================
Egress Scheduler Design Review
==============================

The plan was reviewed against the requirements before design work began, and
again when the specification settled points that the plan left open. Each
finding below was shown with a failing case. The table gives the case, its
severity, the fix now in the specification or the RTL, and the testbench run
or layout run that covers it. Run names are the testbench's ``+test`` values.

1. Findings on the plan
=======================

The first review produced the findings below.

====  ==========================================  ========  ==============================================  ================================
ID    Failing case                                Severity  Fix                                             Covered by
====  ==========================================  ========  ==============================================  ================================
R1    Grant length and turn end came from a       high      State bank read at the edge that registers      every run (grant length and
      state read one cycle after the grant, so              stage 3, so the grant stage has length and       turn end against the model),
      the re-grant loop took 10 to 11 cycles                deficit; the loop is 8 cycles                   regrant_cycles figure
R2    Banking by queue put a single class of      high      Bank by port[1:0], entry {port[2], queue};      single_class run, write-buffer
      every port in one bank, 0.44 grants a                 head-length writes merge into a pending write   overflow assertion
      cycle at 128-byte line rate
R3    Forwarding only from the write buffer lost  high      Every operation takes each field from every     shaper run (refill and grant on
      a refill or a charge when refill and                  older operation on the entry still in flight    one entry)
      grant met on one entry
R4    Turn-end quantum read and refill met on     medium    Settled further by S2 below: the quantum is     min_quantum run, refill-slot
      one single-port configuration bank                    read at every grant in the stage-3 read         assertion
R5    A link pause needed eight memory writes,    high      Link expiry per port in flops, one memory       pfc_storm run
      and a PFC stream starved the expiry scan              write per event, quanta 0 resumes at once,
                                                            the late-end bound stated
R6    The first AHB transfer after a fabric       high      hresetn used as it arrives, with no             fabric_reset run (access in the
      reset was lost behind a synchronizer                  synchronizer                                    first hclk cycle after release)
R7    A reset of one side put the AHB crossing    high      Each reset synchronized into the other domain,  core_reset and fabric_reset
      out of step                                           both halves held in reset, ERROR while the      runs, transfer in flight and
                                                            core is in reset                                read back
R8    The staged core reset dropped PFC events    high      rst_n reaches every slice unregistered and is   core_reset run (event, pulse and
      and credit pulses after release                       staged along each data path inside              PFC in cycle 0)
R9    A late head event freed the group early,    medium    Group in flight until the update retires and,   drr_ratio run, answers after 0
      so DRR alternated instead of 80/20                    unless the turn ended, the answer arrives       to 3 cycles
R10   The top region was too small for its        medium    Top region sized at about 50% utilization, die  top floorplan and its check
      contents                                              about 470 x 90 um                               script
R11   Derates on 220 ps of unshared H-tree        medium    At most 120 ps of H-tree after the root, spread tap-arrival report with and
      delay broke the 15 ps tap spread                      held per corner and reported with derates       without derates
====  ==========================================  ========  ==============================================  ================================

2. Cases settled in the specification
=====================================

A second reading of the plan raised the cases below. Each held for the plan
as written.

====  ==========================================  ========  ==============================================  ================================
ID    Failing case                                Severity  Fix                                             Covered by
====  ==========================================  ========  ==============================================  ================================
S1    A link pause over a stale per-priority      high      A source bit per port and priority names the    pfc_storm run (link pause over
      expiry ended within about 64 cycles                   governing expiry. The scan checks only that     an old per-priority pause)
      instead of after its quanta                           one, and any newer event cancels a clear
S2    With only even ports busy and every grant   high      The configuration word is read with the state   min_quantum run with only even
      ending a turn, turn-end reads needed 1.25             at the stage-3 edge for every grant. The        ports busy, refill-slot
      reads a cycle on one single-port bank                 refill withholds that bank's ports in its       assertion
                                                            cycle, so no read ever waits
S3    A core reset alone stranded announced       high      The queue manager announces every non-empty     core_reset run
      queues, and credit counters had no                    queue again after release. Counters start at
      stated start value                                    zero and the port logic returns its free
                                                            credits. Pulses count from cycle 0
S4    A moving port pointer stretched a lone      medium    Stage 3 grants the port whose last grant is     workload run (one lone queue per
      queue's re-grant interval to 13 cycles                oldest                                          slice) and single_class run
S5    A reset of one side could create a false    high      Each received toggle passes two more flops      core_reset and fabric_reset
      request or response in the AHB crossing               than the received reset, and that reset holds   runs
                                                            the receiving half
====  ==========================================  ========  ==============================================  ================================
