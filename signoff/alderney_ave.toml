include = "signoff/alderney_ave.limits.toml"
design = "design.json"
