Precursor adaptation study
==========================

On channels with an earlier path in the main path's phase on both antennas, the equalizer leaves far more of the
valid symbols wrong than its own taps allow, and ``make precursor-check`` fails (design review E2). This study ran
changes of the adaptation in the chip model to find whether one of them brings these channels to what the 12
feedforward taps and the 96 or 120 feedback taps allow, at a cost in cells that the design can take. None does, so
E2 and ``make precursor-check`` stay open and the RTL is unchanged.

What was run
------------

``python3 scripts/precursor_study.py --rst --segments`` runs every candidate on every channel with 96 and with 120
feedback taps, on two processes unless ``--processes`` says otherwise. The figures below are from that command with
``--processes 1`` at commit dad7fdb, which took 14 min 50 s, and a second run gave the same figures.

The script plays each channel once through the front end and the branches of the chip model and keeps the combined
output u with its tags under ``build/precursor_study``. That output does not depend on the equalizer, so every
candidate runs on the same slots. A candidate is the model's equalizer (``model/equalizer.py``) with one change. The
valid symbols start at symbol index 515 of the first field-sync segment trained after the restart, as the interface
specification defines them, and every whole segment of 832 valid symbols from there is compared with the sent
levels. With the reset steps and 96 taps the script gives the soft symbols of the four precursor cases in
``tests/cases`` exactly and stops when it does not, so its figures for those cases are the bench's. One changed soft
symbol in a copy of ``equal_far_precursor`` stops it, as it should.

.. list-table::
   :header-rows: 1

   * - channel
     - paths on A and on B
     - SNR, fields, length
     - stimulus seed
   * - ``a_119``, ``a_7``
     - main paths 1.0 and 0.8 (B at 40 degrees), each with an earlier path of 0.3 five symbols ahead in its phase
     - 32 dB, four segments, 24 segments after lock
     - 119, 7
   * - ``b_109``, ``b_7``
     - the same with an earlier path of 0.1 twelve symbols ahead
     - 32 dB, four segments, 16 segments after lock
     - 109, 7
   * - ``near_precursor``, ``far_precursor``, ``equal_near_precursor``, ``equal_far_precursor``
     - the bench cases (stimulus section, Cases)
     - 38 dB, four segments, 7 segments after lock
     - 119, 109, 119, 109

``a_119`` to ``b_7`` are the open channels. Each cell of the tables below gives the share of wrong decisions among the
judged valid symbols and the most wrong decisions in one valid segment, whose bar is 20. For ``near_precursor`` and
``far_precursor`` the bench judges the mean square slicer error of each valid segment against 54 instead, and its
worst value is the third figure.

Reference rows
--------------

``least squares`` fits the 12 feedforward coefficients, the feedback coefficients and an offset to the equalizer's
input x and the sent levels over all valid symbols, and runs the fit from the first valid symbol on its own
decisions, with the trained symbols at their known levels. It is what the taps allow. ``fitted start, no
adaptation`` loads the same fit in the equalizer's own formats at the first valid symbol and runs the model with
adaptation off. It gives the same figures to within a symbol or two a segment.

Three rows bound what any change of the adaptation can give:

- ``sent levels fed back`` trains every symbol from the first valid one at its sent level, so the LMS runs with no
  wrong decision at all. It is not a design.
- ``fitted start`` rows load the fit at the first valid symbol and then adapt with the tracking steps given.
- ``PN511 fitted start`` rows load coefficients fitted to the 511 chips of the first trained PN511 alone. No
  training on that PN511, in one pass or several and at any steps, can start the valid symbols from a better point.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - candidate
     - change
   * - ``reset steps``
     - the design, with initial steps 8 and 8 up to the end of the first PN511 trained after the restart and
       tracking steps 10 and 10 after it (FF_STEP and FB_STEP 0x8A)
   * - ``track f/c``, ``initial f/c``
     - other values of the step registers, feedforward step f and feedback step c
   * - ``gate 64``, ``gate 96``
     - after the first training, a decided symbol adapts only when its slicer error is within 64 or 96 (quarter
       units of u, the decision boundary lies at 128)
   * - ``gear 10 to 12``
     - tracking steps 10, 10, 11, 11 and then 12 in the segments after the first training
   * - ``training steps``
     - the initial steps for every trained symbol, in every later PN511 as well
   * - ``far taps +k``
     - feedback taps 25 and up (or 13 and up for ``past 12``) adapt with the feedback step plus k
   * - ``graded 7/8/9``
     - steps 7, 8 and 9 over the thirds of the first trained PN511 after the restart
   * - ``PN63``
     - the first and the third PN63 of every field sync trained as well
   * - ``replay n``
     - the first trained field-sync segment played n - 1 more times at the end of its PN511, each pass from that
       segment's start with the coefficients reached, and then the steps given. The model plays the passes between
       two slots.

Figures with 96 feedback taps
-----------------------------

.. list-table::
   :header-rows: 1

   * - candidate (96 taps)
     - ``a_119``
     - ``a_7``
     - ``b_109``
     - ``b_7``
     - ``near_precursor``
     - ``far_precursor``
     - ``equal_near_precursor``
     - ``equal_far_precursor``
   * - reset steps
     - 3.01%, 72
     - 4.07%, 104
     - 3.91%, 49
     - 3.86%, 49
     - 2.34%, 24, 53.6
     - 1.62%, 17, 56.4
     - 8.77%, 74
     - 4.27%, 40
   * - least squares
     - 1.04%, 18
     - 1.43%, 26
     - 1.06%, 15
     - 0.91%, 11
     - 0.30%, 5, 36.5
     - 0.18%, 3, 47.6
     - 1.38%, 21
     - 0.72%, 10
   * - fitted start, no adaptation
     - 1.02%, 18
     - 1.39%, 27
     - 1.02%, 15
     - 0.76%, 11
     - 0.24%, 4, 37.3
     - 0.12%, 2, 46.9
     - 1.32%, 20
     - 0.60%, 9
   * - sent levels fed back
     - 1.15%, 39
     - 1.60%, 51
     - 1.96%, 24
     - 1.94%, 23
     - 1.44%, 18, 50.8
     - 0.72%, 6, 55.5
     - 3.85%, 42
     - 1.86%, 16
   * - fitted start, reset steps
     - 1.71%, 28
     - 2.09%, 31
     - 2.95%, 46
     - 2.47%, 36
     - 0.48%, 8, 39.2
     - 0.90%, 8, 50.7
     - 1.98%, 20
     - 2.58%, 26
   * - fitted start, track 11/11
     - 1.36%, 24
     - 1.50%, 26
     - 1.56%, 24
     - 1.15%, 23
     - 0.48%, 8, 38.0
     - 0.30%, 4, 48.4
     - 1.26%, 18
     - 1.68%, 15
   * - fitted start, track 12/12
     - 1.04%, 20
     - 1.07%, 15
     - 0.99%, 17
     - 0.85%, 11
     - 0.54%, 9, 37.4
     - 0.24%, 4, 47.8
     - 1.32%, 21
     - 1.38%, 14
   * - PN511 fitted start, no adaptation
     - 2.07%, 36
     - 5.59%, 88
     - 2.51%, 37
     - 1.84%, 28
     - 0.18%, 3, 40.0
     - 0.18%, 2, 54.5
     - 2.16%, 22
     - 0.90%, 9
   * - PN511 fitted start, track 11/11
     - 1.44%, 24
     - 1.79%, 34
     - 1.66%, 32
     - 1.39%, 20
     - 0.24%, 4, 40.6
     - 0.18%, 2, 54.7
     - 1.80%, 23
     - 1.14%, 11
   * - PN511 fitted start, track 12/12
     - 2.09%, 38
     - 2.24%, 39
     - 2.35%, 33
     - 1.79%, 26
     - 0.24%, 4, 40.7
     - 0.18%, 2, 55.5
     - 1.86%, 23
     - 1.14%, 12
   * - track 9/10
     - 3.93%, 79
     - 5.08%, 107
     - 4.52%, 51
     - 5.18%, 75
     - 2.82%, 30, 54.6
     - 1.62%, 16, 57.6
     - 10.52%, 91
     - 4.69%, 50
   * - track 10/11
     - 5.06%, 86
     - 5.89%, 116
     - 3.52%, 43
     - 3.17%, 46
     - 3.31%, 28, 56.6
     - 1.20%, 15, 57.7
     - 10.04%, 96
     - 3.55%, 33
   * - track 11/11
     - 5.01%, 82
     - 5.32%, 105
     - 2.84%, 41
     - 2.90%, 40
     - 3.19%, 29, 56.2
     - 1.14%, 13, 56.7
     - 10.10%, 89
     - 2.88%, 27
   * - track 11/12
     - 10.08%, 109
     - 10.08%, 109
     - 3.59%, 39
     - 4.68%, 63
     - 3.67%, 31, 57.1
     - 1.02%, 12, 56.9
     - 10.70%, 98
     - 2.94%, 27
   * - initial 7/7
     - 2.32%, 77
     - 4.06%, 103
     - 6.02%, 105
     - 6.37%, 118
     - 2.52%, 30, 53.4
     - 5.41%, 58, 71.2
     - 6.73%, 71
     - 9.92%, 97
   * - initial 9/8
     - 4.82%, 116
     - 6.49%, 152
     - 3.74%, 44
     - 3.45%, 41
     - 4.39%, 42, 60.2
     - 0.96%, 10, 55.8
     - 12.68%, 113
     - 4.81%, 43
   * - initial 8/9
     - 11.20%, 243
     - 16.39%, 285
     - 3.79%, 46
     - 3.57%, 42
     - 20.79%, 175, 84.1
     - 1.38%, 12, 55.9
     - 31.49%, 274
     - 4.33%, 42
   * - gate 64
     - 5.22%, 82
     - 6.07%, 104
     - 4.80%, 54
     - 4.65%, 54
     - 3.79%, 38, 55.7
     - 2.16%, 19, 60.8
     - 10.34%, 95
     - 4.69%, 40
   * - gate 96
     - 3.55%, 67
     - 4.66%, 111
     - 4.12%, 47
     - 3.91%, 49
     - 2.82%, 25, 53.8
     - 1.92%, 17, 56.1
     - 8.59%, 75
     - 4.57%, 38
   * - gear 10 to 12
     - 5.62%, 72
     - 5.95%, 104
     - 3.66%, 50
     - 3.16%, 49
     - 2.34%, 24, 53.6
     - 1.62%, 17, 56.4
     - 8.77%, 74
     - 4.27%, 40
   * - training steps
     - 3.75%, 68
     - 4.98%, 115
     - 6.20%, 79
     - 5.71%, 69
     - 2.76%, 28, 53.4
     - 1.80%, 16, 57.6
     - 9.01%, 82
     - 5.23%, 47
   * - far taps +1
     - 3.39%, 83
     - 3.88%, 91
     - 3.04%, 40
     - 2.79%, 34
     - 2.52%, 29, 52.4
     - 0.66%, 6, 54.9
     - 6.85%, 69
     - 3.31%, 30
   * - far taps +2
     - 3.66%, 72
     - 3.81%, 95
     - 2.71%, 33
     - 2.71%, 34
     - 2.16%, 23, 55.5
     - 0.42%, 4, 55.6
     - 8.95%, 76
     - 2.94%, 27
   * - far taps past 12 +2
     - 3.83%, 87
     - 4.21%, 106
     - 2.48%, 33
     - 2.31%, 35
     - 2.16%, 24, 54.4
     - 0.48%, 5, 54.7
     - 9.56%, 83
     - 2.22%, 22
   * - far taps past 12 +3
     - 3.14%, 78
     - 3.24%, 82
     - 2.37%, 37
     - 2.38%, 35
     - 1.38%, 17, 53.7
     - 0.06%, 1, 55.0
     - 8.05%, 69
     - 1.62%, 14
   * - far taps past 12 +2, track 11/11
     - 5.29%, 96
     - 5.71%, 102
     - 2.19%, 25
     - 2.49%, 31
     - 2.94%, 26, 57.2
     - 0.48%, 5, 54.2
     - 11.24%, 100
     - 2.40%, 25
   * - graded 7/8/9
     - 2.85%, 68
     - 4.57%, 109
     - 3.47%, 40
     - 3.77%, 45
     - 2.34%, 27, 53.2
     - 0.72%, 6, 56.3
     - 5.83%, 61
     - 4.45%, 42
   * - graded 7/8/9, PN63
     - 2.76%, 59
     - 3.69%, 91
     - 3.54%, 42
     - 3.35%, 42
     - 2.28%, 26, 52.3
     - 0.96%, 9, 56.6
     - 5.53%, 55
     - 4.27%, 38
   * - graded, PN63, far taps past 12 +2
     - 4.56%, 72
     - 4.17%, 68
     - 2.97%, 38
     - 2.70%, 40
     - 1.44%, 18, 50.7
     - 0.36%, 5, 55.3
     - 6.19%, 58
     - 2.46%, 26
   * - replay 2
     - 1.84%, 39
     - 2.48%, 43
     - 4.48%, 61
     - 4.08%, 44
     - 0.24%, 4, 41.6
     - 1.20%, 10, 56.9
     - 3.00%, 29
     - 4.09%, 39
   * - replay 4
     - 1.87%, 39
     - 2.24%, 34
     - 4.12%, 47
     - 3.88%, 48
     - 0.18%, 3, 42.2
     - 0.96%, 8, 56.9
     - 2.76%, 33
     - 4.21%, 41
   * - replay 8
     - 1.93%, 38
     - 2.67%, 39
     - 3.91%, 46
     - 3.78%, 46
     - 0.12%, 2, 42.0
     - 0.96%, 9, 57.0
     - 2.52%, 29
     - 4.03%, 37
   * - replay 4, track 11/11
     - 1.66%, 36
     - 1.80%, 33
     - 2.59%, 39
     - 3.02%, 42
     - 0.42%, 7, 43.3
     - 0.96%, 11, 58.0
     - 2.58%, 27
     - 3.12%, 27
   * - replay 4, far taps +2
     - 2.70%, 37
     - 2.01%, 28
     - 2.87%, 37
     - 2.87%, 38
     - 0.06%, 1, 42.7
     - 0.60%, 8, 55.3
     - 1.56%, 17
     - 2.94%, 25
   * - replay 8, track 12/12
     - 3.52%, 47
     - 3.79%, 49
     - 3.85%, 45
     - 4.26%, 53
     - 0.60%, 9, 44.5
     - 1.02%, 12, 57.7
     - 2.46%, 25
     - 2.46%, 21
   * - replay 16, track 12/12
     - 3.56%, 46
     - 3.66%, 55
     - 3.82%, 44
     - 4.13%, 51
     - 0.48%, 7, 44.3
     - 1.20%, 13, 57.4
     - 2.34%, 24
     - 2.64%, 24

Figures with 120 feedback taps
------------------------------

.. list-table::
   :header-rows: 1

   * - candidate (120 taps)
     - ``a_119``
     - ``a_7``
     - ``b_109``
     - ``b_7``
     - ``near_precursor``
     - ``far_precursor``
     - ``equal_near_precursor``
     - ``equal_far_precursor``
   * - reset steps
     - 4.53%, 87
     - 5.95%, 135
     - 4.94%, 64
     - 5.41%, 64
     - 2.40%, 21, 53.9
     - 2.34%, 21, 60.0
     - 10.46%, 91
     - 5.95%, 52
   * - least squares
     - 1.06%, 16
     - 1.27%, 29
     - 0.98%, 13
     - 0.91%, 10
     - 0.12%, 2, 36.4
     - 0.06%, 1, 47.0
     - 1.26%, 20
     - 0.78%, 10
   * - fitted start, no adaptation
     - 1.06%, 16
     - 1.23%, 28
     - 0.85%, 11
     - 0.81%, 10
     - 0.12%, 2, 36.7
     - 0.00%, 0, 46.4
     - 1.26%, 20
     - 0.78%, 10
   * - sent levels fed back
     - 1.44%, 51
     - 1.88%, 67
     - 2.45%, 42
     - 2.27%, 30
     - 0.90%, 11, 51.8
     - 1.08%, 13, 58.7
     - 4.03%, 44
     - 2.94%, 31
   * - fitted start, reset steps
     - 2.06%, 25
     - 2.46%, 34
     - 3.56%, 50
     - 3.07%, 34
     - 0.36%, 6, 39.3
     - 0.54%, 6, 50.5
     - 2.04%, 24
     - 2.58%, 26
   * - fitted start, track 11/11
     - 1.43%, 23
     - 1.51%, 23
     - 1.45%, 21
     - 1.49%, 19
     - 0.54%, 9, 37.9
     - 0.36%, 3, 47.8
     - 1.32%, 19
     - 1.62%, 15
   * - fitted start, track 12/12
     - 1.03%, 17
     - 1.02%, 13
     - 1.09%, 19
     - 0.90%, 15
     - 0.60%, 10, 37.4
     - 0.24%, 4, 47.0
     - 1.02%, 15
     - 1.08%, 14
   * - PN511 fitted start, track 11/11
     - 1.54%, 30
     - 1.89%, 40
     - 2.10%, 25
     - 1.99%, 24
     - 0.24%, 4, 42.2
     - 0.24%, 2, 55.2
     - 1.74%, 20
     - 1.56%, 13
   * - PN511 fitted start, track 12/12
     - 2.56%, 38
     - 2.55%, 41
     - 3.23%, 40
     - 2.75%, 32
     - 0.24%, 4, 41.7
     - 0.54%, 6, 56.2
     - 1.80%, 19
     - 1.62%, 14
   * - track 11/11
     - 7.05%, 120
     - 7.22%, 134
     - 4.18%, 63
     - 4.12%, 61
     - 3.43%, 29, 57.3
     - 2.64%, 25, 61.5
     - 10.04%, 85
     - 6.31%, 55
   * - gate 96
     - 4.87%, 94
     - 5.24%, 126
     - 5.19%, 58
     - 4.98%, 61
     - 2.64%, 26, 54.6
     - 2.58%, 22, 60.5
     - 9.01%, 89
     - 6.37%, 61
   * - far taps past 12 +3
     - 3.33%, 73
     - 2.74%, 75
     - 2.63%, 36
     - 2.38%, 41
     - 1.98%, 27, 53.4
     - 0.30%, 3, 55.0
     - 8.35%, 73
     - 1.86%, 16
   * - graded 7/8/9, PN63
     - 3.16%, 67
     - 3.95%, 99
     - 4.05%, 58
     - 4.26%, 52
     - 2.04%, 28, 54.3
     - 2.16%, 20, 61.6
     - 6.13%, 59
     - 4.75%, 46
   * - replay 4
     - 2.11%, 46
     - 2.56%, 47
     - 5.44%, 62
     - 5.05%, 62
     - 0.60%, 10, 46.2
     - 2.46%, 23, 58.6
     - 3.43%, 35
     - 7.39%, 68
   * - replay 4, far taps +2
     - 2.47%, 41
     - 2.24%, 40
     - 3.90%, 49
     - 3.62%, 40
     - 0.24%, 4, 43.1
     - 0.54%, 5, 56.1
     - 3.06%, 38
     - 3.43%, 30
   * - replay 8, track 12/12
     - 4.88%, 59
     - 5.00%, 70
     - 6.23%, 62
     - 6.09%, 67
     - 0.84%, 12, 48.8
     - 1.92%, 19, 60.5
     - 4.03%, 45
     - 5.77%, 51

Findings
--------

The design leaves 3.0% to 4.1% of the valid symbols wrong on the five-symbol channels and 3.9% on the twelve-symbol
channels with 96 taps, and more with 120. On the five-symbol channels the first valid segments are the worst (72, 47
and 52 wrong on ``a_119`` and 104, 79 and 69 on ``a_7`` with 96 taps, against 5 to 41 in each later segment), while
the twelve-symbol channels stay at 15 to 49 in every segment. The least-squares fit leaves 0.9% to 1.4% on the open
channels. Even the fit misses the bar of 20 in single segments of ``a_7`` (26 to 29) and reaches it on
``equal_near_precursor`` (20 and 21), so on ``a_7`` the bar in every segment lies beyond the taps whatever the
adaptation.

No value of the step registers helps on both kinds of channel. Slower tracking steps (``track 11/11``) take the
twelve-symbol channels to 2.8% and 2.9% but the five-symbol channels to 5.0% and 5.3%, and faster initial steps
(``initial 7/7``) leave 6.0% and 6.4% on the twelve-symbol channels. The error gate, the geared tracking steps and the
training steps in every PN511 give nothing. Slower far taps help where the earlier path is weak and far ahead, where
most feedback taps carry only noise. ``far taps past 12 +3`` takes ``equal_far_precursor`` to 14 wrong in its worst
segment and the twelve-symbol channels to 2.4%, but leaves ``far_precursor``'s slicer error at 55.0, the five-symbol
channels at 73 to 82 wrong in a segment and ``equal_near_precursor`` at 69 to 73. The graded steps with the PN63s give
2.8% and 3.7% on the five-symbol channels with 59 and 91 in the worst segment. Replaying the first trained field-sync
segment brings the five-symbol channels to 1.8% to 2.7% (28 to 41 in the worst segment with the slower far taps) and
does nothing for the twelve-symbol ones, and more passes gain nothing.

The bounds show why. With every wrong decision replaced by the sent level, the LMS still leaves 39 to 67 wrong in the
worst segment of the five-symbol channels, so the wrong decisions are not what keeps the first segments wrong. The
state at the point of validity is. From the fit itself, the tracking steps of 10 alone add enough misadjustment to
reach 25 to 50 in a segment of the open channels, steps of 11 reach 19 to 26, and steps of 12 stay at the floor, so
that with 120 taps all eight channels meet their bars. From the fit to the first PN511 alone, which is the best that
any training on that PN511 can reach in any number of passes, steps of 11 or 12 leave 20 to 41 wrong in a segment of
the open channels. No change that trains on the first PN511 alone and tracks with LMS steps after it can therefore
meet the bars. Only a start near the fit over many segments, followed by tracking steps of about 12, meets them in the
model. That start must come from more than one PN511, for example from the correlators' channel estimates as in the
probe of design review E2, which is a change outside the equalizer with its own cost and bench cases. Tracking steps
of 12 also slow the equalizer after an SNR change (design review E3).

Bench
-----

``make precursor-check`` on the unchanged RTL (``dfe_core`` has 96 feedback taps) fails as before, with the figures of
the ``reset steps`` row at 96 taps:

.. code-block:: text

   case far_precursor: 15706 ADC lines, 5339 symbols
   valid symbols 3328 to 4159: mean square slicer error 56.40
   valid symbols 4160 to 4991: mean square slicer error 55.47
   case near_precursor: 15706 ADC lines, 5339 symbols
   valid symbols 3328 to 4159: mean square slicer error 53.64
   valid symbols 4160 to 4991: mean square slicer error 44.62
   wrong decisions: 146 of 1664 valid symbols, worst segment 74
   wrong decisions: 71 of 1664 valid symbols, worst segment 40
   BENCH FAIL 2 checks failed, first: 2 of 2 valid segments with more than 20 wrong decisions, worst 74

The two lines of wrong decisions are ``equal_near_precursor`` and ``equal_far_precursor``.

Cost
----

The figures are estimates from the registers and adders that each change needs, not from synthesis.

.. list-table::
   :header-rows: 1

   * - candidate
     - logic
     - cells (estimate)
   * - step registers
     - none, register values only
     - 0
   * - gate
     - a compare of the error's magnitude with a constant into the adaptation flag
     - about 20
   * - training steps
     - the trained flag of the update's symbol into the step select
     - about 10
   * - gear
     - a count of slots and segments from the first training and a step select
     - 60 to 80
   * - far taps +k
     - a second set of four step magnitudes (4 x 14 flops) with its own shift and rounding for lanes 2 and up, and
       a select by word in lanes 0 and 1 for taps past 12
     - 150 to 250
   * - graded steps with PN63
     - index compares, a step select, a PN63 generator and its window
     - 100 to 200
   * - replay
     - a store of the 523 inputs of the PN511 and the feedforward span (6,276 bits, one more SRAM macro), a second
       input line and decision history (about 520 flops) with their selects, since the slot has no room for a
       second pass, and the control
     - 1,500 to 4,000 and an SRAM

The replay has a further limit. A slot of 12 cycles at 137.25 MHz gives 6.3% more slots than 10.76 Msym/s needs,
which is 209 spare slots in a field of four segments against the 523 slots of one pass. A pass therefore takes more
than two fields there, while the valid symbols start at the end of the PN511. The model plays its passes between two
slots, which the RTL cannot.

Conclusion
----------

No candidate meets the bars on the four precursor cases and on the open channels with 96 or with 120 feedback taps.
The best cheap candidate, ``far taps past 12 +3`` (150 to 250 cells), meets them on ``near_precursor`` and
``equal_far_precursor`` only, and the replay with slower far taps, at 1,500 to 4,000 cells and an SRAM, on
``near_precursor`` and ``equal_near_precursor`` only. The bounds show that no change of the adaptation that learns
from one PN511 can meet them, so the RTL and the step schedule stay as they are, and design review E2 and ``make
precursor-check`` stay open.

Not run: fields of 313 segments (design review G5), stimulus seeds beyond the two of each channel, the other bench
cases with any candidate (none met the bars), and the RTL or synthesis of any candidate.
