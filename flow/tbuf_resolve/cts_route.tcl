# Clock tree and routing settings
