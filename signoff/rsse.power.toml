# Feed points for sign-off's IR drop, written by the power grid stage of the flow (flow/pdn.tcl)
power.sources.VDD = [["met5", 1.000, 1180.480], ["met5", 1909.380, 1180.480], ["met5", 1.000, 1126.080], ["met5", 1909.380, 1126.080], ["met5", 1.000, 1071.680], ["met5", 1909.380, 1071.680], ["met5", 1.000, 1017.280], ["met5", 1909.380, 1017.280], ["met5", 1.000, 962.880], ["met5", 1909.380, 962.880], ["met5", 1.000, 908.480], ["met5", 1909.380, 908.480], ["met5", 1.000, 854.080], ["met5", 1909.380, 854.080], ["met5", 1.000, 799.680], ["met5", 1909.380, 799.680], ["met5", 1.000, 745.280], ["met5", 1909.380, 745.280], ["met5", 1.000, 690.880], ["met5", 1909.380, 690.880], ["met5", 1.000, 636.480], ["met5", 1909.380, 636.480], ["met5", 1.000, 582.080], ["met5", 1909.380, 582.080], ["met5", 1.000, 527.680], ["met5", 1909.380, 527.680], ["met5", 1.000, 473.280], ["met5", 1909.380, 473.280], ["met5", 1.000, 418.880], ["met5", 1909.380, 418.880], ["met5", 1.000, 364.480], ["met5", 1909.380, 364.480], ["met5", 1.000, 310.080], ["met5", 1909.380, 310.080], ["met5", 1.000, 255.680], ["met5", 1909.380, 255.680], ["met5", 1.000, 201.280], ["met5", 1909.380, 201.280], ["met5", 1.000, 146.880], ["met5", 1909.380, 146.880], ["met5", 1.000, 92.480], ["met5", 1909.380, 92.480], ["met5", 1.000, 38.080], ["met5", 1909.380, 38.080]]
power.sources.VSS = [["met5", 1.000, 1153.280], ["met5", 1909.380, 1153.280], ["met5", 1.000, 1098.880], ["met5", 1909.380, 1098.880], ["met5", 1.000, 1044.480], ["met5", 1909.380, 1044.480], ["met5", 1.000, 990.080], ["met5", 1909.380, 990.080], ["met5", 1.000, 935.680], ["met5", 1909.380, 935.680], ["met5", 1.000, 881.280], ["met5", 1909.380, 881.280], ["met5", 1.000, 826.880], ["met5", 1909.380, 826.880], ["met5", 1.000, 772.480], ["met5", 1909.380, 772.480], ["met5", 1.000, 718.080], ["met5", 1909.380, 718.080], ["met5", 1.000, 663.680], ["met5", 1909.380, 663.680], ["met5", 1.000, 609.280], ["met5", 1909.380, 609.280], ["met5", 1.000, 554.880], ["met5", 1909.380, 554.880], ["met5", 1.000, 500.480], ["met5", 1909.380, 500.480], ["met5", 1.000, 446.080], ["met5", 1909.380, 446.080], ["met5", 1.000, 391.680], ["met5", 1909.380, 391.680], ["met5", 1.000, 337.280], ["met5", 1909.380, 337.280], ["met5", 1.000, 282.880], ["met5", 1909.380, 282.880], ["met5", 1.000, 228.480], ["met5", 1909.380, 228.480], ["met5", 1.000, 174.080], ["met5", 1909.380, 174.080], ["met5", 1.000, 119.680], ["met5", 1909.380, 119.680], ["met5", 1.000, 65.280], ["met5", 1909.380, 65.280]]
