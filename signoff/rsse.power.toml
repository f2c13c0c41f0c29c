# Feed points for sign-off's IR drop, written by the power grid stage of the flow (flow/pdn.tcl)
power.sources.VDD = [["met5", 1.000, 1180.480], ["met5", 1913.980, 1180.480], ["met5", 1.000, 1126.080], ["met5", 1913.980, 1126.080], ["met5", 1.000, 1071.680], ["met5", 1913.980, 1071.680], ["met5", 1.000, 1017.280], ["met5", 1913.980, 1017.280], ["met5", 1.000, 962.880], ["met5", 1913.980, 962.880], ["met5", 1.000, 908.480], ["met5", 1913.980, 908.480], ["met5", 1.000, 854.080], ["met5", 1913.980, 854.080], ["met5", 1.000, 799.680], ["met5", 1913.980, 799.680], ["met5", 1.000, 745.280], ["met5", 1913.980, 745.280], ["met5", 1.000, 690.880], ["met5", 1913.980, 690.880], ["met5", 1.000, 636.480], ["met5", 1913.980, 636.480], ["met5", 1.000, 582.080], ["met5", 1913.980, 582.080], ["met5", 1.000, 527.680], ["met5", 1913.980, 527.680], ["met5", 1.000, 473.280], ["met5", 1913.980, 473.280], ["met5", 1.000, 418.880], ["met5", 1913.980, 418.880], ["met5", 1.000, 364.480], ["met5", 1913.980, 364.480], ["met5", 1.000, 310.080], ["met5", 1913.980, 310.080], ["met5", 1.000, 255.680], ["met5", 1913.980, 255.680], ["met5", 1.000, 201.280], ["met5", 1913.980, 201.280], ["met5", 1.000, 146.880], ["met5", 1913.980, 146.880], ["met5", 1.000, 92.480], ["met5", 1913.980, 92.480], ["met5", 1.000, 38.080], ["met5", 1913.980, 38.080]]
power.sources.VSS = [["met5", 1.000, 1153.280], ["met5", 1913.980, 1153.280], ["met5", 1.000, 1098.880], ["met5", 1913.980, 1098.880], ["met5", 1.000, 1044.480], ["met5", 1913.980, 1044.480], ["met5", 1.000, 990.080], ["met5", 1913.980, 990.080], ["met5", 1.000, 935.680], ["met5", 1913.980, 935.680], ["met5", 1.000, 881.280], ["met5", 1913.980, 881.280], ["met5", 1.000, 826.880], ["met5", 1913.980, 826.880], ["met5", 1.000, 772.480], ["met5", 1913.980, 772.480], ["met5", 1.000, 718.080], ["met5", 1913.980, 718.080], ["met5", 1.000, 663.680], ["met5", 1913.980, 663.680], ["met5", 1.000, 609.280], ["met5", 1913.980, 609.280], ["met5", 1.000, 554.880], ["met5", 1913.980, 554.880], ["met5", 1.000, 500.480], ["met5", 1913.980, 500.480], ["met5", 1.000, 446.080], ["met5", 1913.980, 446.080], ["met5", 1.000, 391.680], ["met5", 1913.980, 391.680], ["met5", 1.000, 337.280], ["met5", 1913.980, 337.280], ["met5", 1.000, 282.880], ["met5", 1913.980, 282.880], ["met5", 1.000, 228.480], ["met5", 1913.980, 228.480], ["met5", 1.000, 174.080], ["met5", 1913.980, 174.080], ["met5", 1.000, 119.680], ["met5", 1913.980, 119.680], ["met5", 1.000, 65.280], ["met5", 1913.980, 65.280]]
