3a387bee0fc8ed981653431121380a4506e5579e9ece62512bf4a935c427b2c5  build/cluster_partition/final/final.def
144c10977645335878064bc20d8b7af54f1446c061767d74b51ef55303e55b66  build/engine/final/final.def
