project = "headland-idetx"
master_doc = "index"
exclude_patterns = ["_build"]
