Cell count and coefficient width
================================

The first synthesis of the complete RTL (yosys with the flow's script, flat, mapped at the slow corner) gave far more cells than the 31,000 planned:

.. list-table::
   :header-rows: 1

   * - ``COEF_WIDTH``
     - Logic cells
     - Buffers and ties
   * - 14
     - 57,000
     - 60,855
   * - 10
     - 54,378
     - 58,207

Both syntheses used the RTL of commit 779d46b, changing only the parameter (``read_slang -G COEF_WIDTH=14``). The buffers are ABC's and mostly disappear in repair. The coefficient width moves the count by about 650 cells a bit, so no value in the accepted range of 10 to 16 comes near 31,000. The width was set to 10, the nearest. The four fusion lanes take about half of the logic (three multipliers each), the packer and the output FIFO about a sixth, and the flops of the pipeline tags a large share of the 6,800 flops. The locked planned size is 62,000 cells, so the netlist stays within the sign-off bound of 1.5 times that.

Not done: the multipliers were not restructured (a hand-built Booth array was estimated at 15 to 20% less per lane), and the tag pipeline was not trimmed to the fields that each stage reads.

By unit
-------

``make synth-units`` runs the flow's synthesis with the hierarchy kept (``read_slang --keep-hierarchy``) and counts the logic cells of each unit. On the frozen RTL as it stands (commit 9b1f4e3, RTL unchanged since 681215d) it gives 59,079 logic cells and 8,584 flops, against 54,672 and 7,298 in the flat netlist, which merges equal registers and constants across units:

::

    Unit           Instances Logic cells  Flops  Share
    g_fusion[*]            4       24428   2504  41.3%
    u_packer               1        7523    825  12.7%
    g_coder[*]             4        6956    984  11.8%
    u_black                1        4499    995   7.6%
    u_out_fifo             1        4273    854   7.2%
    u_ratio                1        3635    648   6.2%
    u_rate_ctrl            1        2396    266   4.1%
    u_regs                 1        1928    512   3.3%
    u_line_store           1        1291    359   2.2%
    u_gain                 1        1036    299   1.8%

The remaining units (``u_axi_slave``, ``u_rx``, ``u_mbist``, the two reset synchronizers and the top) hold 1,114 cells. The fusion lanes, with four multipliers each, are the largest share, as the first synthesis found.
