# Read REVISION as 0xFF, which changes eight read-data bits where release 2.2 changes two
s/REVISION = 8'h22;/REVISION = 8'hFF;/
