Design review
=============

Reviewers who saw only the requirements and the plan worked concrete cases
through the design and reported cases R1 to R11, and a second reading of the
plan gave S1 to S5. Case C1 was found in the return crossbar and P1 in the
throughput at the smallest ``PENDING``. Cases M1 to M3 were found by the
lookup model of `Protocol models <models.html>`__ in the bank's rules. Every
fix is part of the `specification <plan.html>`__, and each case is covered by
the testbench run, the model or the check named. The directed cases of M1 to
M3 are files in ``tests/cases`` and run in ``+test=codes``.

.. list-table::
   :header-rows: 1
   :widths: 5 42 9 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The lanes of one beat lie in lines X and Y of one bank, and X also
       serves the other beat. The bank sends both line-beats of X before Y,
       and with a pull that names no half the second half of X fills the
       first beat's slots, whose mask then never completes.
     - serious
     - Every line-beat carries its half bit, and each half of a load has its
       own accumulator.
     - ``+test=patterns``
   * - R2
     - A contiguous load starting 96 bytes into a line has two lines of its
       first beat in one bank. The bank can announce only one line-beat at a
       time, and a crossbar that waits for two ready pulses waits forever.
     - serious
     - Each line-beat is pulled on its own once its bank has announced it,
       and a beat is complete when the last line-beat of its half arrives.
     - ``+test=patterns``, with its completion watchdog
   * - R3
     - An out-buffer hit served at lookup, ahead of older entries, meets the
       decompressor's write on the single-port out-buffer, or announces a
       line-beat before its metadata word has returned.
     - serious
     - Out-buffer hits are read when their entry reaches the head, and need
       no metadata word.
     - ``+test=random +seed=1``
   * - R4
     - A hit behind a miss, or one whose first beat spans 16 lines, takes far
       more than 14 cycles, so a bound over every hit cannot be met.
     - serious
     - The 14-cycle figure covers loads accepted by an idle unit whose first
       beat lies in one line. Other cases add a cycle per line or wait for
       older loads.
     - ``+test=latency``, which also prints the two-line and queued cases
   * - R5
     - Two loads in quick succession on one line both miss the out-buffer
       while the first fetch is in flight, so the line is fetched twice and
       stored twice.
     - minor
     - A line request on the line of an older entry hits the out-buffer line
       that the older entry took, and fetches nothing. The out-buffer holds a
       line once.
     - ``+test=random +seed=1``, with its duplicate assertion and L1 request
       count
   * - R6
     - The pipelined core reset ends in the top and in the partitions on
       different cycles. A load accepted in the first cycle after reset
       reaches a bank still in reset, and a short reset in traffic leaves
       credits and ready counts that disagree.
     - serious
     - The reset is stretched past the deepest pipeline. ``req_ready``,
       credits and ready counts stay at zero until every partition reports
       its reset done, and the banks' credits are counted from the top's
       release.
     - ``+test=core_reset``
   * - R7
     - A south-east bank has more wire registers than bank 0, so bank 0's
       line-beat for one beat overtakes bank 7's for the beat before and is
       returned in its place.
     - serious
     - Every bank has the same number of registers on its pull path and on
       its line-beat path.
     - ``+test=patterns``
   * - R8
     - With ``PENDING`` at 8 a bank holds half a region. The in-order request
       stage blocks on it, and a contiguous stream runs at about 0.42 of the
       peak.
     - serious
     - An intake queue of ``max(2, 16 - PENDING)`` line requests lets a bank
       take a whole region at every legal ``PENDING``.
     - ``+test=workload``, and ``make bench-pending8`` for P1
   * - R9
     - A fresh stream at 2:1 needs one metadata response for every 32 data
       responses on the single response port, and reaches only 970
       half-lines per 1,000 cycles.
     - serious
     - The throughput figure is measured with the stream's metadata cached,
       and the peak of 32/33 over uncached regions is stated.
     - ``+test=workload``, and ``+test=cold`` for the uncached figure
   * - R10
     - When the in-buffer is both written and read at 2:1, one bank reaches
       half the peak, and a return that overlaps its own production needs 48
       out-buffer accesses in 32 cycles.
     - serious
     - Sectors that arrive in order for the head go straight to the
       decompressor, and its output straight to the slot stage, so a
       streaming bank only writes the out-buffer.
     - ``+test=workload``, with the assertion of one access per cycle on
       every SRAM
   * - R11
     - A notch border of 35 um carries about 1,350 wires but has about 1,276
       tracks on M4 and M6, and as many on M5 and M7.
     - minor
     - The border is 45 um wide and about 80% full. The notch is then about
       355 by 250 um.
     - the top's global-route overflow report and the floorplan check
   * - S1
     - A load with more lines in one bank than the bank has credits deadlocks
       when its schedule entry is pushed only after coalescing, because the
       bank cannot retire entries whose line-beats cannot yet be pulled. A
       long coalesce also delays the first beat past 14 cycles.
     - serious
     - The schedule entry is pushed when coalescing starts and grows with
       each line request, and the crossbar may pull for an entry that is not
       complete.
     - ``+test=patterns`` and ``+test=latency``
   * - S2
     - With a ready pulse only for the head entry's line-beats, the loop from
       ready to pull limits one bank to about half the peak.
     - serious
     - A line-beat queue of eight follows the slot stage, and each line-beat
       is announced as soon as its place in the queue is reserved.
     - ``+test=workload``
   * - S3
     - The north strip has too few east-west tracks for the line-beat buses of
       six banks on their way to the crossbar.
     - serious
     - Line-beats are merged by OR, in groups (banks 0, 2 and 4, banks 1, 3
       and 5, banks 6 and 7) and then at the crossbar, so the strip carries
       one bus per group.
     - the top's global-route overflow report and the floorplan check
   * - S4
     - The exclusive-OR bank function puts two successive regions in one bank
       at every 64 KB boundary, and that bank must hold 32 line requests of a
       stream while the others wait.
     - serious
     - The bank is the sum of the two address fields modulo 8, which puts
       successive regions in different banks.
     - ``+test=workload``, whose stream crosses 64 KB boundaries
   * - S5
     - With a schedule queue of 32 loads and an L1 latency near the credit
       limit, a region's sectors arrive during its bank's turn, and the
       single-port in-buffer must take their writes while it is read.
     - serious
     - The schedule queue holds 64 loads, which places a line request 122
       cycles ahead of its first pull. Counting the request, lookup, fetch
       and fill pipeline and the sharing of the L1 port between neighbouring
       regions, a region's last sector is written before its turn reads the
       in-buffer at L1 latencies up to 55 cycles. The workload at code 2 then
       gives 1,000 half-lines per 1,000 cycles, and 992 at 56 cycles, 984 at
       57, 977 at 58 and 969 from 59 to 64.
     - ``+test=workload``, with the assertion of one access per cycle on
       every SRAM, and ``make bench-latency``
   * - C1
     - With pulls allowed out of load order, two accumulators cannot cover
       the cycles from a pull to the arrival of its line-beat, so pulls for
       the next load stall and the crossbar cannot pull in every cycle.
     - serious
     - Pulls go strictly in line-request order, so line-beats arrive in load
       order. Two accumulators and a draining state for one load then allow
       a pull in every cycle.
     - ``+test=workload`` and ``+test=patterns``
   * - P1
     - The fix of R8 does not give the peak at ``PENDING`` of 8. An entry is
       freed only when its line enters the slot stage, and eight entries
       cannot cover the L1 latency of a region's lines. The intake queue
       holds the rest of the region, but its requests cannot fetch, and the
       workload reaches 507 half-lines per 1,000 cycles.
     - serious
     - ``PENDING`` is 16, at which the workload reaches 1,000.
     - ``make bench-pending8``, and ``+test=workload``
   * - M1
     - A line request left the intake queue only through the lookup slot,
       which metadata fills also take. At ``PENDING`` of 16, two fills in
       consecutive cycles while line requests arrive in every cycle overflow
       the two-place intake queue while entries are free, because the top's
       credits count the entries.
     - serious
     - A line request takes a free entry in the cycle after it arrives,
       whether or not the lookup slot is free. The intake queue holds
       requests only while every entry is in use.
     - the lookup model, and ``model_intake_overflow``
   * - M2
     - A metadata fill that writes its data word in its own lookup slot
       meets the data read of a lookup that hit in the cycle before, which
       makes two accesses to the single-port metadata data macro in one
       cycle.
     - serious
     - A fill writes the tag, valid bit and LRU in its slot and the data
       macro in the next cycle, the stage in which a lookup reads it.
     - the lookup model, and ``model_meta_write``
   * - M3
     - A line request that matches an older entry in the cycle in which that
       entry leaves the head waits on it, and the line is written to the
       out-buffer only at the end of that cycle, so no write ever reaches
       the waiting entry and the bank hangs.
     - serious
     - Every out-buffer miss takes an out-buffer line at its lookup, with its
       valid bit clear until written, so a line in an older entry is a hit on
       that line. Lines are produced in entry order, so the younger entry
       reads after the older one has written. A line is replaced only when no
       allocated entry holds it.
     - the lookup model, and ``model_follow_race``
