include = "signoff/wcb.limits.toml"
