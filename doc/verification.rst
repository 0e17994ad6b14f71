GME block verification
======================

The block is verified at its ports by one self-checking testbench,
``tb/gme_tb.sv``, written from the specification (doc/spec.rst) and the
interface specification (doc/interface.rst) without reference to the RTL. The
expected words come from the reference model in ``model/``. The generator
``tests/gen_cases.py`` builds every run's stimulus, runs the model on it and
writes both to ``tests/cases/``, so the stimulus and its expected results have
one source.

Testbench
---------

The design stands once as ``dut`` with its default parameters. The testbench
has four parts, each a clocked process.

==================  =============================================================  ============================================
Run            Stimulus                                                       Rule or review finding
=============  =============================================================  ============================================
workload       three 1920x64 frames with global motion, packets and frames    throughput (Sizes and margins), power
               back to back at the least blanking, ``tready`` high, read      activity
               latency 24
stalls         three frames with ``tready`` low for 2,000 of every 3,000      Match stream, Read port, flag 3
               cycles and random otherwise, random ``arready`` and
               ``rvalid`` stalls, latency 40, an error response
backtoback     four 384x64 frames at the least blanking with different base,  R2, flags 0 and 3
               stride and ratio, a missing ``tlast`` in the second, an error
               response on the last beat of the first
wake           a packet in the first cycle after 700 idle cycles, a packet    R3, Reset
               whose first byte is at E0 + 1, and one at E0
idlereset      a reset of 100 edges while idle after two populated lists, a   R4
               frame with no packet, then configured frames
resetaxi       resets of 4 edges with a read address held off and between     R5
               the two beats of a burst, then normal frames
lists          n_prev of 0, 1, 2 and 9, a frame of nine keypoints against     R6, Matching
               two, a frame with no keypoint, ``tready`` low for 4,000 of
               every 5,000 cycles and for 20,000 at once
slots          a 960x64 frame followed at once by 64x64 frames, then five     R7, Frame slots
               frames while ``tready`` is low, the fifth dropped (flag 5)
resets         resets in mid-frame, between the beats of a burst and in the   Reset
               middle of a result packet, each followed by a packet at
               E0 + 1
packets        zero and one feature, every packet rejection, packets cut by   Configuration packet, Frame start, flags 0,
               a pixel and by a frame start, pixels outside frames, a         1 and 4
               ``tlast`` in mid-line, truncation by a packet after band 0 is
               released and by a frame start
bands          a 3840x210 frame with ``tvalid`` gaps (two bands released two  Grid selection, Keypoint queue, R7
               rows apart, 40 keypoints), read latency 60 and ``rvalid``
               high one cycle in twenty, followed at once by a 64x64 frame
=============  =============================================================  ============================================

The workload prints three figures. ``stream_pixels`` counts its pixels and
``stream_cycles`` the cycles from the first pixel to the acceptance of the last
trailer, both inclusive, so the pixel rate is their ratio. ``match_cycles`` is
the part of it after the last pixel.

Records
-------

Every run has four files in ``tests/cases/``, read with ``$readmemh``. The
first line of each says that the generator wrote it.

==============  ================================================================================
File            Entries
==============  ================================================================================
NAME.program    128-bit commands: opcode in bits 127:120, then fields of 24, 32, 32 and 32 bits
NAME.store      160-bit frames: valid, dy, dx, seed, height, width, stride and base
NAME.words      72-bit words: kind (result, trailer, segment end, run end) and the 64-bit word
NAME.fetch      80-bit keypoints: kind, y, x, stride and base of the frame
==============  ================================================================================

The opcodes are listed at the top of the generator and of the testbench.

Running
-------

``make cases`` runs the generator, ``make sim`` builds the testbench with
Verilator in ``build/sim/`` and runs every run, and ``make sim-poppy`` runs
them in the four-state simulator. Each prints a line a run with its result and
wall time. A run takes ``+test=NAME``, and optionally ``+seed=N``, which moves
the random stalls and gaps but not the expected words, and ``+period_ns=X``
(default 0.909). A run ends with the line ``BENCH PASS``, or with ``BENCH
FAIL`` and the count of errors, each of which was printed with its cycle and
its expected and actual values.
