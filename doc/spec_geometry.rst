5.1 Geometry path
-----------------

Three units turn the output window into source coordinates. The frame walker
(``dwu_walker``) issues one sample a cycle in block order, the ray generator
(``dwu_ray_gen``) turns its column and row into a ray in the sample's camera
frame, and the lens mapper (``dwu_lens_map``) turns that ray into a position
in the camera's fisheye image. Every stage carries a valid bit and holds on
``hold_front = tile_miss | fifo_afull | gain_miss``, which each unit forms from
the raw registered stall signals. A stage's data registers sit behind one
``dwu_clock_gate`` whose enable is the stage's advance with a valid sample
entering it.

The Python model in ``model/geometry.py`` defines every step below, and the
RTL matches it bit for bit. All arithmetic is on integers. A rounding adds
half of the last kept step before an arithmetic right shift (round half up),
and a result that can leave its range is saturated. The model also holds the
register sets ``default_regs()`` and ``workload_regs()``, the walk order
``walk()`` and the lens mapper output ``source_xy()``.

5.1.1 Walk order
~~~~~~~~~~~~~~~~

The window is cut into blocks of 16 columns by 8 rows. Blocks run left to
right along a block row and block rows run top to bottom. Inside a block the
pixels run in raster order. A block whose last column would pass
``x0 + width - 1`` starts the next block row, so the width should be a
multiple of 16 and the height a multiple of 8. A window smaller than one block
issues nothing.

Column ``c`` lies in seam band ``k`` when ``seam_k - 230 <= c < seam_k + 230``,
and band 0 wins where the bands overlap. Outside both bands a pixel gives one
sample, from camera A when ``seam0 <= c < seam1`` and from camera B otherwise.
Inside a band it gives two samples in consecutive slots, camera A first, and
the B sample is marked ``pair_b``. The first pixel of the window carries
``sof`` and the last carries ``eof``, on both samples of a pair.

Probe samples follow the first pixel row of each block ``k`` and aim at block
``k + 3`` in walk order, so the three blocks after the end of the window get
none. A block uses camera A when ``bx + 15 >= seam0 - 230`` and
``bx < seam1 + 230``, and camera B when ``bx < seam0 + 230`` or
``bx + 15 >= seam1 - 230``, where ``bx`` is its first column. For each camera
in use, camera A first, the walker issues the corners listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``MODE.TWO_PROBES``
     - Probe samples per camera, in order
   * - 0
     - ``(bx + 15, by + 7)``
   * - 1
     - ``(bx + 15, by)``, then ``(bx + 15, by + 7)``

The right-hand corners are chosen because a block row advances through both
fisheye images toward larger source x near the seam bands, so the left-hand
tiles of a block are already resident from the blocks before it.

5.1.2 Sample fields
~~~~~~~~~~~~~~~~~~~

Each sample carries the 16-bit ``info`` field listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Name
     - Value
   * - 0
     - probe
     - 1 for a probe sample, all other fields 0 except cam
   * - 1
     - cam
     - 0 for camera A, 1 for camera B
   * - 2
     - seam
     - 1 inside a seam band
   * - 3
     - pair_b
     - 1 on the B sample of a seam pair
   * - 9:4
     - blend_w
     - camera B weight, 0 to 32, seam samples only
   * - 13:10
     - seg
     - ``band * 8 + min(row / 480, 7)``, seam samples only
   * - 14
     - sof
     - first pixel of the window
   * - 15
     - eof
     - last pixel of the window

The B weight rises across band 1 and falls across band 0, so that it reaches
32 at the band edge next to camera B's region. With ``t = c - (seam_k - 230)``
and ``m = 2 t + 1`` in band 1 or ``m = 2 (459 - t) + 1`` in band 0, the weight
is ``(m * 2280 + 2^15) >> 16``.

5.1.3 Ray generator
~~~~~~~~~~~~~~~~~~~

Angles are 22-bit binary phases, ``2^22`` to a turn. For a column or row
count ``n`` the phase is ``((2 n + 1) * 0x11111111 >> 20) mod 2^22``, which is
``(n + 0.5) / 7680`` turn rounded down without error for every 13-bit count.
The longitude is the column phase plus half a turn and the colatitude is the
row phase, so ``cos(lat) = sin(colatitude)`` and ``sin(lat) = cos(colatitude)``.

Each of the four values (sine and cosine of both angles) is one lookup in the
64-entry quarter-wave table ``SINE`` (Q1.17, node ``i`` at phase
``i * 2^14 + 2``). A phase in quadrant ``q`` reads the table at its low 20 bits
``p``, or at ``~p`` for odd ``q``, and negates base and step for ``q >= 2``.
The cosine is the sine one quadrant later. With ``i = p[19:14]`` and
``f = p[13:2]`` the value is ``(base * 4096 + step * f + 2^11) >> 12``, where
``step`` is the next node minus this one. The world ray (Q1.16) is

* ``x = (sin(col) * sin(lon) + 2^17) >> 18``
* ``y = (cos(col) + 1) >> 1``
* ``z = (sin(col) * cos(lon) + 2^17) >> 18``

and the camera ray is ``v_i = sat17((sum_j m_ij * d_j + 2^15) >> 16)`` with
the Q2.16 matrix of the sample's camera.

5.1.4 Lens mapper
~~~~~~~~~~~~~~~~~

The lens mapper finds ``theta``, the angle from the optical axis, and
``q = theta / rho`` with ``rho = sqrt(X^2 + Y^2)``. The source coordinate is
then ``cx + X q E`` and ``cy - Y q E`` with ``E = r / theta``, which needs no
division and no azimuth angle.

The 64-entry sine table leaves the ray up to 0.015 % off unit length, so the
ray is first scaled to unit length by one Newton step. With
``s = ((X^2 + 2^7) >> 8) + ((Y^2 + 2^7) >> 8)`` and
``n = s + ((Z^2 + 2^7) >> 8)`` in Q.24,

* ``e = clamp(2^24 - n, -2^13, 2^13 - 1)``
* ``h = clamp((2^24 + 1 - n) >> 1, -2^12, 2^12 - 1)``
* ``s' = s + (((s >> 10) * e + 2^13) >> 14)``
* ``z' = Z + ((Z * h + 2^23) >> 24)``

The inner cone is ``z' >= 0`` and ``s' < 0.75`` (theta below 60 degrees).
There, with ``i = min(s' >> 18, 47)`` and ``f = (s' >> 6) & 0xFFF``, the
tables ``THETA_SQ`` and ``THETA_RHO`` give ``theta^2`` and ``theta / rho`` as
functions of ``rho^2``. Elsewhere ``a = min(|z'|, 0.5)`` indexes ``ASIN``
(node spacing 1/128) and ``theta = pi/2 - asin(a)`` for ``z' >= 0`` or
``pi/2 + asin(a)`` for ``z' < 0``. ``RSQRT`` then gives ``1 / rho`` from ``s'``
clamped to [0.75, 1.0], and ``theta^2`` and ``theta / rho`` are two products.
Every table interpolates linearly with its node values chosen so that the
error is centred. The chosen ratio is finally multiplied by ``1 + h / 2^24``.

The radial gain ``E = k1 + k3 u + k5 u^2 + k7 u^3`` with ``u = theta^2`` is
evaluated by Horner's rule, each step ``sat24(k + ((g * u + 2^13) >> 14))``.
The source coordinate in 12.5 pixels is

* ``x = (((X q + 2^15) >> 16) * E + cx * 2^24 + 2^22) >> 23``
* ``y = (-((Y q + 2^15) >> 16) * E + cy * 2^24 + 2^22) >> 23``

clamped to ``[0, (W - 1) * 32]`` and ``[0, (H - 1) * 32]``, so that the
neighbour at ``x0 + 1`` and ``y0 + 1`` stays inside the image.

5.1.5 Number formats
~~~~~~~~~~~~~~~~~~~~

The following table lists the formats of the geometry path. Q``a``.``b``
denotes ``a`` integer and ``b`` fraction bits.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Quantity
     - Format
     - Notes
   * - Phase
     - unsigned 22 bits
     - ``2^22`` per turn
   * - Sine table entry
     - signed Q1.17
     - top node 131069, so outputs fit 17 bits
   * - World and camera ray
     - signed Q1.16
     - camera ray saturated to 17 bits
   * - Matrix (register)
     - signed Q2.16
     - 18 bits
   * - ``s``, ``s'``, ``n``
     - unsigned Q.24
     -
   * - theta
     - unsigned Q2.18
     - outer cone only
   * - ``u = theta^2``
     - unsigned Q3.14
     -
   * - ``q = theta / rho``
     - unsigned Q2.16
     -
   * - ``k1`` to ``k7``, ``E``
     - signed Q12.12
     - pixels per radian to the power n, 24 bits, saturated
   * - ``X q``
     - signed Q.16
     -
   * - Centre (register)
     - unsigned 12.4
     -
   * - Source coordinate
     - unsigned 12.5
     - ``lm_src_x``, ``lm_src_y``, 17 bits

5.1.6 Pipeline
~~~~~~~~~~~~~~

Each multiply is split over two cycles (``dwu_geo_mult``). The first forms
the partial products, with any addend and rounding constant as extra rows,
and reduces them in a carry-save tree to a sum and carry pair. The second adds
the pair. Carry bits that the tree can never set, and sum bits below them
that the second cycle never reads, are not registered. No cycle holds more
than one carry-propagate addition and a multiplexer. The stages are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Cycles
     - Stages
   * - ``dwu_walker``
     - 1
     - sample register, loaded in the cycle after ``frame_go``
   * - ``dwu_ray_gen``
     - 10
     - phase products (1), phases (2), table reads (3), interpolation (4, 5),
       world ray (6, 7), rotation (8 to 10)
   * - ``dwu_lens_map``
     - 22
     - squares (1, 2), norm (3), Newton factors (4), unit ray (5, 6), table
       addresses (7), table reads (8), interpolation (9, 10), theta (11),
       outer products (12, 13), Horner and ratio (14 to 19), source
       coordinate (20, 21), clamp (22)

Without stalls the first sample leaves the lens mapper 33 cycles after the
cycle in which ``frame_go`` is high, and every sample spends 32 cycles from
the walker's register to ``lm_src_x``. Camera coefficients are captured on
``cfg_load`` into shadow registers in the unit that uses them. Where a stage
needs a camera's matrix, polynomial, centre or limits, a register one stage
earlier selects them by that stage's own copy of the camera tag, so the
coefficients change every cycle in the seam bands without a wide select
crossing the lane.

5.1.7 Operating range
~~~~~~~~~~~~~~~~~~~~~

The results hold for matrices that are rotations to within the Q2.16
rounding. The Newton step corrects norm errors up to 0.05 %, and beyond that
the coordinates are still defined by the model but lose accuracy. Rays more
than 120 degrees from the optical axis are mapped as if they were at 120
degrees in the outer cone, so lenses wider than 240 degrees are not supported.

5.1.8 Accuracy
~~~~~~~~~~~~~~

The model was compared with a float64 evaluation of the same register values
(``python3 model/geometry.py``). The following table gives the largest
distance between the two, in source pixels, for the workload registers
(210-degree equidistant lenses, camera B tilted 1 degree). It includes the
rounding of the output to 1/32 pixel.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Region
     - Largest error (pixels)
   * - Workload window, columns 3840 to 7679, rows 1912 to 1919
     - 0.053
   * - Full frame, both cameras where sampled
     - 0.083

About two thirds of the full-frame figure comes from the 64-entry sine table,
whose linear interpolation leaves up to 6.7e-5 per value (4.3e-5 in
segments 0 to 60).
