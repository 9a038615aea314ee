RTL freeze
==========

The RTL of both levels is frozen at commit 518f788 ("Crossing assertions
move from the RTL into a bound checker"). From there on, a change to
``rtl/`` or ``macros/`` needs a reason from a report, a review finding or a
failing test, named in its commit message and in this record.

The last changes before the freeze came from the first full pass of both
levels:

- the whole sign-off of the top (crossings) found the raw ``rst_n`` reaching
  the partitions' reset pins through the reset synchronizer's test bypass,
  which synthesis had merged into an OA222 with a consensus term; the bypass
  is now two kit cells that synthesis keeps;
- the crossings of the register port rest on fields that are held during the
  handshake, which sign-off does not judge. Two assertions check them, in a
  checker that the bench run in the four-state simulator binds into the RTL
  (``make bench-sim``). They stood in the RTL for one commit, and left it
  again because the gate-level bench starts from drawn states.

Changes after the freeze
------------------------

=========== ==================================================== =============================================
Release     Change                                               Reason
=========== ==================================================== =============================================
1.2         the ``LATENCY`` register in ``spine_register_file``  the functional ECO of release 1.1
                                                                 (``eco_1``) taken into the source
1.3         a clock gate on every SRAM clock pin in the          the macro clock pins took 17.2 of the
            wrappers ``sram_256x64``, ``regfile_128x64`` and     partition's 27.1 mW and 8.6 of the top's own
            ``sram_256x128``, and the test enable passed to      17.1 mW (``partition_signoff_4``,
            them                                                 ``engine_signoff_4``, plan section Power)
=========== ==================================================== =============================================

Frozen files
------------

The list below was written by ``sha256sum rtl/*.sv macros/*.sv`` at the
freeze commit.

::

    87048449111af47e454a142661e7126fa7a1d1fcff26735737dfe18eeb79226c  rtl/clock_gate.sv
    e5cd98d021c9a8d27f72cd2569fd279fff9ec9f279c346ec31b552c8076b755e  rtl/cluster_partition.sv
    7c4beca4bea6e10943f6f6ed880c7c48fe5c297bc2f1286810e78c7b76550ef0  rtl/engine.sv
    abf3857eee619159569c1122741c91650a1d100e3ba233502f7734672559b31d  rtl/partition_combiner.sv
    22bbc9ea166e415e7ea16ba635e20747a5139214386cf9d5c3117c668a982cec  rtl/partition_delay_line.sv
    4addf24687c17fd944102582e42bdd294b1a6286a3e3a83772819a10666bc433  rtl/partition_fading_multiplier.sv
    790b17ed8883177362a05eb70494b3862c4d7e8383d55524ad5a6d473cb14022  rtl/partition_input_registers.sv
    32f07c81a1885597117006f4d2b84e327ed22d45b02df86fa68039e2c96f3aee  rtl/partition_interpolator.sv
    51e9604856f42e35be1e5d702cbc46358da54e5d38ea0bfcf4a2c34c4c564218  rtl/partition_output_registers.sv
    2024d0f2fce1239385fe9190e536a4c8281d3c89fe497bc747056a262c1fecf7  rtl/partition_weight_store.sv
    2dbbba6a9b447e7fe1ae9a02b927bf0b226114362c7cdddd3c6e566994244c4d  rtl/regfile_128x64.sv
    01ba1ea476aa98537982aa8e0f42e7bc255f738b5a78146a95a9c3fe1b84d663  rtl/reset_sync.sv
    f70f98f306ae409c1923d25b5cb908a152050378d4783d22c8205861e00f2ec5  rtl/spine_coef_broadcast.sv
    ff8da4936337fc04577579e31cfac043b2148cd0d7e2038c4ab4268261840ec3  rtl/spine_coef_stream.sv
    676dd4920a2e88eb0fb2d82150052cbe9f657756bf43965b67184243e0c24d0a  rtl/spine_probe_combine.sv
    0786f8c20fb9c8532e0fa9c0e2e4fa8f3fefe64221d5068c9c2782f768f5d36c  rtl/spine_probe_output.sv
    16a839d61eb657136178abd89a2dc993fcf65c6bb011e75decf83baa10deefe0  rtl/spine_register_file.sv
    220ed44538807d0cdef1926280610f643ae71141b07b522aba9942f32c3e8fec  rtl/spine_register_port.sv
    72798351cc7d024de746932a0b067b073dbc76eea3ee07006486ccb9061f00f6  rtl/spine_sample_input.sv
    3de6ce18e9d1daf3da7aa038dfb5184579528b48df66f5d0957f672f2d3c1390  rtl/sram_256x128.sv
    9e550f946fcb049959642a64e243eda039c0f52de3ab4a7cc39be7fbc3e7b60c  rtl/sram_256x64.sv
    b3cc3b02c0cc82199e4fdb1adbe294c6a60b65afa8b501978574ca7b779fa754  rtl/sync_2ff.sv
    88973bba0d7ef470908e6f8adaeec870e841446476c8c8a6075d8f46a632c385  macros/fakeram_256x128.sv
    740897a2ae04cb00a11e8527896571e7abbbfed9d5315043f19b55800f676d50  macros/fakeram_256x64.sv
    90921111372f7ee086434474e1db965124bf2a947827d276746c8c9f5816f3b9  macros/fakeregfile_128x64.sv
