# ATU reference model package
