Reference model
~~~~~~~~~~~~~~~

The reference model is a bit-exact Python description of the whole data path, from
the cameras' lines to the estimate packets, the blended pixel lines and the histogram
results. It composes the unit functions of the FFT lane, the cross-power unit and the
pixel side with its own code for the windows, the packing, the ring unpack and the
u_xpose word formats, and it writes the top-level testbench's cases.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - model/pcs_window.py
     - window table, cross-track window, line-pair packing, unpack, along-track window,
       R and G words, I2 input, ring surface words
   * - model/pcs_model.py
     - the estimate path and the system model (triggers, windows, blender, histogram)
   * - model/pcs_scene.py
     - synthetic webs and the two cameras' views of them
   * - model/gen_cases.py
     - the cases in tests/cases
   * - model/check_model.py
     - the claims below
