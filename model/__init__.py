# Girder-MDX reference model
