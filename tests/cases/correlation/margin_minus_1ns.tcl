set ::tech_margin(cts,setup) -1.0
